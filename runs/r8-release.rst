R8: release 1.0, whole sign-off run 5 on flow run F12
=====================================================

Release 1.0 is flow run F12 (runs table), built from commit 71ba79c. ``make signoff`` ran in a clean clone of that commit with an empty home folder: it rebuilt the layout from synthesis, ran every project check that judges the layout, then the whole sign-off with the release bars (``signoff run signoff/ssbv.toml --release -j 10``), and last the grid current check on that run's IR analysis. The rebuilt final DEF was identical, byte for byte, to that of F12 built in the working copy.

Recording the figures
---------------------

A release run compares its figures with ``runs/signoff.csv`` and cannot write it, so the figures of F12 were recorded first, in a clean clone of commit d0a7fc3 with the same layout. The first attempt, a whole run with ``--record`` on 10 jobs (sign-off run 4a), was stopped by the kernel for lack of memory after 37 minutes, while the kit's extra DRC rules ran beside it on the same machine. Twelve checks had passed by then, slack among them (30 of 30 items). The figures were then recorded with ``--record --only bench,size,placement,slack,exceptions,constrained,sdc,power,routing,goals`` (sign-off run 4b, 20 figures), and committed as ``runs/signoff.csv`` in commit 71ba79c, whose message calls it whole sign-off run 4.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 609 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=156.77 period_ns=7.692 setup_slack_ns=0.49102 hold_slack_ns=0.044645 ...

Release run
-----------

.. code-block:: text

   signoff run signoff/ssbv.toml --release -j 10 --out build/signoff/ssbv
   PASS  bench        16 of 16 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 624 s
   PASS  slack        30 of 30 items passed, 1282 s
   PASS  lvs          11 of 11 items passed, 1995 s
   PASS  ir           2 of 2 items passed, 3521 s
   PASS  rtl          7 of 7 items passed, 4086 s
   PASS  gatesim      24 of 24 items passed, 4169 s
   PASS  mutants      2 of 2 items passed, 4264 s
           note: survivor 9 (all): rtl/ssbv_lane.sv:151 ... g_lane[8].u_lane.stage_valid
           note: survivor 25 (all): rtl/ssbv_clock_gate.sv:9 ... g_lane[6].u_lane.u_gate.u_cell
   PASS  drc          3 of 3 items passed, 4745 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 156.8 mW

The run took 79 minutes on 10 jobs, with nothing else on the machine. Every check that applies passed, and ``not_run`` in its report is empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Whole run 3 (F6)
     - Whole run 5 (F12, release)
   * - Setup, slow corner, func
     - +0.172 ns (late derate 1.11)
     - +0.491 ns (late derate 1.113)
   * - Hold, fast corner
     - +0.054 ns
     - +0.045 ns
   * - Setup and hold, shift, slow corner
     - +16.392 ns, +0.241 ns
     - +16.572 ns, +0.198 ns
   * - Mean register arrival, clk_core, slow
     - 2.256 ns
     - 2.034 ns
   * - Register clock slew, typical
     - 133 ps
     - 147 ps
   * - Die
     - 3,601.92 x 1,806.84 um
     - 3,603.84 x 1,806.84 um
   * - Cells synthesized, placed
     - 147,492, 180,525
     - 147,818, 178,263
   * - Power, workload, typical corner
     - 150.4 mW
     - 156.8 mW
   * - Static IR drop
     - 0.081%
     - 0.077%
   * - Grid current, worst use of the derated limit
     - 62.7% (uniform toggle rate, flow run 6)
     - 27.9% (VSS Metal1, at the workload)
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Lines and branches covered
     - 99.2%, 98.6%
     - 99.6%, 99.2%
   * - Bench run time, all runs
     - 40.0 s
     - 27.6 s

The workload's power rose by 4%. Both the workload run (shorter sweeps and bank loads) and the RTL (74 flops and the energy floor) changed since run 3, and the share of each was not measured. The registers' clock slew of 147 ps at the typical corner is 3 ps under the sign-off's limit of 150 ps.

The project's own checks in the same ``make signoff``, before the sign-off run:

.. code-block:: text

   PASS: floorplan and scan targets met, 0 listed as open in signoff/pending
   PASS check_route func
   PASS check_route shift
   PASS clocks: every corner and mode
   PASS trunks: 4232 nets on the trunk rule and Metal4 to Metal5
   PASS tm2: no wide TopMetal2 line within 5 um of another over more than 50 um
   PASS layout-checks-selftest
   equiv: PASS in 322s, build/ssbv/checks/6_final.v against the RTL
   SCAN PASS: 16 chains, 256 bits each
   XPROP PASS
   check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0040 ns

Hand-off set
------------

The clean clone of commit d0a7fc3 built the hand-off set from F12 (hand-off run H3) and timed 25 ports a corner and mode through the hand-off views against the block's own timing of the same paths:

.. code-block:: text

   manifest: 20 files in build/handoff
   check lef: PASS, 317 signal pins on their edges, supply pins on TopMetal2, obstructions over the die on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0040 ns

Every bad input of ``make handoff-selftest`` failed as it must (15 cases). The release run's ``make signoff`` repeated both.

The kit's extra DRC rules
-------------------------

The sign-off leaves the kit's extra DRC rules out of a release run over 10,000 cells, so they were run on their own with ``extra_rules = true`` in a scratch copy of the configuration (``signoff run signoff/ssbv.toml --only drc``). On flow run F6 the extra rules' tiles 1 to 5 each ended with "Number of DRC errors for maximum rule set: 0", and the front-end and back-end decks found nothing. Tile 0 had not ended after two hours of one core and was stopped, together with the run, when the layout moved on. On F12 the run was started twice and stopped both times to leave the machine's memory to the whole sign-off runs, the second time after the kernel had stopped sign-off run 4a. The extra rules have therefore not been run to the end on the released layout, which is the release's open item. Since that run is not clean, the configuration after the release (the commit that adds this record) sets ``extra_rules = true``, so that every whole run that is not a release applies them. The release run of commit 71ba79c was made with ``extra_rules = false``, which a release at this size leaves out in any case.

Not run
-------

- The kit's extra DRC rules to the end on F12, and the density check (above).
- ``make ci`` on the release commit itself. ``.ci/run`` in a clean clone of commit 1c3e928, which adds only records and documents to the release, passed in 1,101 s with an empty home folder. A first attempt stopped when the disk was full while the hand-off set was copied.
- A parent design's router has not read the abstract LEF.
