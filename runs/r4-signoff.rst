R4: whole sign-off run 3, SIGNOFF PASS
======================================

The testbench of commit 458c926 checks every record against a bit-exact decode model, runs a weak-signal case and drives a saturated refinement, noise decodes at L_max 8 and changing AXI4-Lite idle values (test plan, Mutants). The layout is that of flow run 6, the same DEF and GDS as whole sign-off run 2 (R3). The whole sign-off ran on commit 458c926 in a separate checkout with copies of the synthesized netlist, the final DEF and the GDS, without ``--record``, so the record check compared the run's figures with ``runs/signoff.csv`` of run 2. It took 62 minutes on 12 jobs.

.. code-block:: text

   PASS  bench        16 of 16 items passed
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 9 (all): rtl/ssbv_lane.sv:151 ... g_lane[8].u_lane.stage_valid
           note: survivor 12 (all): rtl/ssbv_polar_sc.sv:344 ... u_pbch.u_polar.beta_comb
           note: survivor 19 (all): rtl/ssbv_polar_pe.sv:18 ... u_pbch.u_polar.g_pe[3].u_pe.sum
           note: survivor 25 (all): rtl/ssbv_clock_gate.sv:9 ... g_lane[6].u_lane.u_gate.u_cell
   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       22 of 22 items passed
   figures: ... power_mw=150.42 period_ns=7.692 setup_slack_ns=0.17246 hold_slack_ns=0.053868 ...
   SIGNOFF PASS ssbv: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Whole run 2
     - Whole run 3
   * - Mutants, all draw
     - 18 of 30 (60%)
     - 26 of 30 (86.7%)
   * - Mutants, control draw
     - 18 of 20 (90%)
     - 20 of 20 (100%, 3 proved equivalent)
   * - Lines and branches covered
     - 99.2%, 98.6%
     - 99.2%, 98.6%
   * - Bench run time, all runs
     - 19.4 s
     - 40.0 s on a busy machine (30.2 s alone)
   * - Power, workload
     - 150.4 mW
     - 150.4 mW
   * - Verdict
     - SIGNOFF FAIL (mutants open, record new)
     - SIGNOFF PASS

The four survivors stay as the test plan explains them: lane 8's stage select, which the burst timing of the broadcast hides; two polar decoder bits that no stimulus that still decodes exposes; and a lane clock gate's test enable held open, which costs only power.

Not judged by the sign-off and still open: the scan chains are 324 to 1,561 flops long against the plan's 10% (``signoff/pending``, floorplan check), and one global-route gcell is one track over (``signoff/pending``, flow run 6). The bench took 40.0 s on a machine shared with other runs, at the sign-off's limit, and the longer noise pass of ``lmax8`` is the main part of the increase. The kit's extra DRC rules and the density check were not run.
