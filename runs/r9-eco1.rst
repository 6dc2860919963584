R9: release 1.1, the beam-quality alarm as ECO eco1 on flow run F12
===================================================================

Release 1.1 adds the beam-quality alarm (ID revision 0x02) to the released layout of flow run F12 as a functional ECO. ``make eco`` applies ``eco/eco1/eco1.patch`` to a copy of the RTL, testbench and model, synthesizes the copy with the release's script, plans the change against the released netlist and runs one stage, ``flow/eco.tcl``, on ``build/ssbv/6_final.odb``. The layout described here is ECO layout X21, built at 8 threads from the scripts of commit 773b12c (``make eco`` repeats it byte for byte: the DEF and netlist of the side build and of ``build/ssbv_eco1`` are identical). Release 1.0 rebuilds as before (its stage inputs did not change).

The plan
--------

Synthesis of the patched RTL keeps every register name: 23,983 registers against the release's 23,811, 172 added and none removed. It also restructures logic across the whole block, so the register-by-register comparison could not rest on structure alone. A first comparison by normalized cone structure (buffers, inverter pairs and NAND against AND aside) flagged 8,231 registers. Those were simulated on 4,096 random patterns with their cut points shared. 35 differ there, and of the rest 5,141 cones of up to 150 cells were proved equal by SAT. 3,051 larger cones in the lanes, FFT, decoder and peak tracker, whose RTL is unchanged, agreed in simulation and rest on the equivalence check of the final netlist. The SAT proof also found 4 registers that the simulation missed, the decode of ``exec_target`` for the two new addresses.

.. code-block:: text

   registers: released 23811, patched 23983, added 172, removed 0, changed 39
   changed: u_regs.cfg_irq, u_regs.cfg_rdata[0..9], u_regs.exec_target[0,2,3,4], 24 bits of u_report.stat_rdata
   cone cells 1161, new clock gates 24, ties 173, rewired pins 39
   bounds: planned cells 1357, released cone cells 788, touched nets 2464

The cones of the 39 changed and 172 new registers are copied from the patched netlist. A net of a copied cone is not copied where the released layout already computes it, by the layout's own cone signature. The first plans matched on the released synthesis's signatures instead, and timing repair of the release had rebuilt some of those nets under the same names: 40 alarm registers of layout X9 were wired to wrong nets. The equivalence check was inconclusive there, and the project's simulation check of the ECO netlist, added then, found 88 differing register inputs. Both pass on X12 and later layouts.

The stage
---------

The stage copies the cones, rewires the data pins of the changed registers and removes the 389 released cells that then drive nothing. It takes the fillers out, puts each new cell at the centre of its neighbours and relaxes the new gates among themselves, so that the EVM_LIMIT compare gathers between its two ends. Each new clock gate and its flops gather at the flops' centre. The detailed placer then places only the new cells while every released cell is held FIRM.

Clocking follows the patched synthesis, and new sinks join the released tree at its lowest level. An ungated new flop (EVM_LIMIT, IRQ_STATUS[5], IRQ_ENABLE[5], the event hold, the alarm counts) takes a released net within 50 um that clocks registers, has room under the kit's fanout limit of eight, a slow-corner slew under 0.13 ns and an arrival within 0.05 ns of the registers around it; on X21 one flop found one, and the other 47 share 22 new leaf buffers. Each of the 24 new gates drives a new buffer (drive 4 for four flops, 8 for eight) at its flops' centre. The 22 leaf buffers and 24 gates then each take a net with room among the nets that clock registers or gates and the branch nets just above them. The chosen net is the one whose arrival, plus the delay down to the flops, comes nearest to the median arrival of the released registers within 150 um, at a cost of 0.03 ns for each 60 um of distance, within 80 um where a net there misses by 0.1 ns or less, and further only where none does. The delay is taken as 0.20 ns for a buffer and 0.45 ns for a gate and its buffer at first, then measured on the placed netlist, and a cell more than 0.05 ns from its target takes another net, in up to four rounds. Branch nets driven by a buffer of drive 1 or 2 take no new sink. No net takes a new sink where a register below it has under 0.15 ns of hold on the released layout or captures a transfer between the clocks. The net from each new gate to its buffer carries the trunk rule, and every new clock net is marked as a clock net, so that the router keeps it on the clock layers. The snapshot registers' group gets new gates with the enable of the released snapshot gate, one gate for every eight flops. Scan enables come from the nearest net with room that carries scan_en itself. The 10 new ``clk_cfg`` flops enter chain 15 ahead of its lockup latch and the 162 new ``clk_core`` flops the other chains, in 15 groups by position. Repair works on the new cells and nets alone, with every released cell and untouched net held, to 0.3 ns of setup and 0.2 ns of hold on global routes. The rows are filled again, which gives back every filler whose gap the change left alone under its old name, and the changed nets are routed.

.. code-block:: text

   eco: 2521 clock nets protected
   eco: 1357 cells added, 389 removed
   eco: released cells moved 0
   eco: clk_core: 550 sink and last branch nets with room
   eco: clk_cfg: 10 sink and last branch nets with room
   eco: 1 new flops on released leaves, 22 new leaf buffers for the others
   eco: 46 new clock sink cells, 20 more than 0.05 ns from their target before routing
   scan: 16 chains, 1497 to 1500 flops
   eco: repair added 861 cells
   eco: 5 new cells without loads after repair removed
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.557
   worst slack min 0.069
   clock: insertion 2.378 ns, skew over both trees and macros 0.536 ns
   clock: worst register clock slew 0.185 ns, 0 pins over 0.2 ns

Before routing, 20 of the 46 sink cells stay more than 0.05 ns from their target, from 0.24 ns early (``eco1_clockgate_3``, on a branch net 93 um away) to 0.38 ns late (``eco1_clockbuf_6``), where no net with room served better within reach. The ``clk_cfg`` leaves have few nets to choose from (10 with room), since most of that tree leads to registers that capture a transfer between the clocks, and one of them, ``eco1_clockbuf_5``, hangs on a branch net 894 um away, the nearest with room. After routing, at the slow corner, the new registers see the clock at 1.955 to 2.309 ns (``clk_core``) and 2.169 to 2.378 ns (``clk_cfg``, the latest ``u_regs.evm_limit[7]``), and the released ones at 1.842 to 2.331 ns and 2.167 to 2.352 ns, against 1.842 to 2.319 ns and up to 2.338 ns on F12 (clock arrivals read from X21's parasitics with the clock check's setup). At the typical corner the worst register clock slew is 0.143 ns on released registers and 0.069 ns on new ones. At global route, before repair, the worst setup slack reads -9.724 ns: the new cones are placed but not yet buffered, and repair brings it to +0.557 ns.

.. image:: images/eco1_cells.png

ECO layout X21: new cells of the patched cones, the new registers and the new clock buffers are yellow (1,397) and repair cells orange (861), over the released cells in dark grey (picture of ``make build/ssbv_eco1/6_final_eco.png``). The register file's additions sit at the north edge, the alarm counts and worst-EVM registers beside the report unit in the south-east, and the EVM_LIMIT compare between them.

How the stage got there
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Layout
     - What happened
     - Fix that followed
   * - X1
     - The layout tool's own netlist update took the patched synthesis as the target: it made all 23,822 scan flops plain again and changed 52,295 nets
     - The cones are copied by the project's own plan
   * - X2 to X3
     - Fillers removed in windows around the new cells left no room wide enough (DPL-0036), and removing runs of fillers left none for repair buffers
     - All fillers out, placement, filling again; the sign-off then counts no filler change
   * - X4
     - Two new snapshot flops on each leaf of the released snapshot gate took the live-to-snapshot hold to -0.182 ns (flow)
     - New gates with the released enable
   * - X5 to X6
     - 22 released cells moved in repair and antenna insertion (sign-off ``frozen``)
     - Released cells held FIRM until the route
   * - X7
     - The EVM_LIMIT compare ran back and forth across the die, 0.032 ns of setup (flow)
     - Relaxation of the new gates
   * - X8
     - Three buffers that repair had bypassed were left without loads and without parasitics
     - Cells without loads swept after repair
   * - X9
     - Sign-off slack: hold 0.015 ns between the live and snapshot worst-EVM registers; own cross-clock check 0.095 ns at ``u_regs.core_in_reset``
     - Hold margin 0.2 ns on the new logic; one new sink a leaf and none on leaves of registers under 0.15 ns of hold
   * - X10 to X11
     - No leaf left within the report unit for the new gates
     - Any ungated leaf of the clock, the nearest first
   * - X12
     - Reuse by the released synthesis's signatures had wired 40 alarm registers wrong (above)
     - Reuse by the layout's signatures; simulation check of every register
   * - X13
     - The floorplan check found the lockup latch fed by a new flop on another ``clk_cfg`` leaf
     - New register-side flops enter ahead of the last released one; the check compares clock sources, since the latch and its flop hang on different leaves on release 1.0's final layout too
   * - X14
     - The sign-off's power check of X13 read the new registers' names as buses from the DEF (bit selects not escaped) and found no parasitics for them
     - New cells' names escaped as the released ones are
   * - X14, whole sign-off run E2
     - ``electrical`` failed: 67 clock leaves at a fanout of 9 (the kit's limit is 8), and 97 clock pins of new gated flops at up to 1.258 ns of slew, since the four to eight flops of each new gate lay up to 740 um apart. The project's own clock check had passed, because the ECO's post-layout checks read the released layout (the parent make passed its layout down). The run was stopped there
     - Checks given the ECO layout; gates gathered with their flops; new sinks only on tree nets with fewer than eight pins
   * - X15
     - No leaf with room was left for the new gates
     - Any net of the ungated tree with room, the nearest first
   * - X16
     - Cross-clock hold 0.084 ns: a new ``clk_cfg`` sink on a net above the leaf of ``u_regs.core_in_reset``
     - No new sink on a net between the root and a cross-clock capture register
   * - X17, whole sign-off run E3
     - Cross-clock hold 0.104 and 0.184 ns. E3 failed ``clocks``: 116 register clock pins over 150 ps at the typical corner (new sinks on long wires from upper tree nets). The scan shift broke chains 2 and 7, because some new flops took their scan enable from nets that carry its complement
     - New leaf buffers at the sinks; scan enables only from nets that carry scan_en
   * - X18
     - Scan shift through every chain, cross-clock hold 0.103 and 0.185 ns; own clock check: skew 1.104 ns and slew 0.461 ns at the slow corner, and 5 new clock nets without the trunk rule. The new leaves hung on branch nets up to four levels above the released leaves (their registers clocked at 1.474 ns against the released 1.840 ns and more), the new gates of drive 1 drove four to eight flops spread over up to 200 um, and a released leaf under a branch net that took a new sink arrived 0.28 ns later than on F12
     - New sinks at the tree's lowest level with arrivals matched to the registers around them, a buffer after each new gate, the trunk rule and clock layers on new clock nets
   * - X19 (side build)
     - Skew 0.627 ns at the slow corner (flow's clock report), slew and trunks within their limits: a gate on ``clknet_8_8__f_clk_core``, a branch net driven by a buffer of drive 1, made the registers below it up to 0.29 ns later than on F12; most ungated new flops found no released net with room near them and fell back on leaf buffers on upper branches
     - No new sink on a branch net driven by a buffer of drive 1 or 2; sink nets include those that clock gates; new leaf buffers matched in arrival like the gates; parents within 80 um
   * - X20 (side build)
     - Own clock and trunk checks pass: skew 0.577 ns at the slow corner, 0.374 ns typical. Two new gates with no good net within 80 um arrived 0.24 ns after the registers around them (2.419 ns)
     - A net up to 160 um away where the best within 80 um misses by over 0.1 ns; further steps of 160 and 320 um before looking anywhere
   * - X21
     - Own clock check passes at every corner and mode (skew 0.536 ns slow, 0.331 ns typical; slew 0.268 ns slow), trunk check passes on 4,256 nets, cross-clock hold 0.104 and 0.180 ns
     - Release 1.1 candidate (below)

ECO figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released (F12)
     - ECO layout X21
   * - Cells in the layout
     - 368,279 with fillers
     - 389 removed, 2,258 added (sign-off record run E6): 1,357 planned, 22 new leaf buffers, 24 buffers after the new gates, 861 by repair, 5 swept again
   * - Released cells moved or resized
     -
     - 0 and 0 (sign-off ``frozen``, E6)
   * - Nets rerouted
     -
     - 5,552 (sign-off ``frozen``, E6); 3,361 of them changed by the stage, the rest moved by the router
   * - Scan chains
     - 1,488 to 1,489
     - 1,497 to 1,500; scan shift passes through all 16
   * - Setup and hold, flow's own timing
     - +0.557 ns, +0.100 ns
     - +0.557 ns, +0.069 ns
   * - Setup and hold, sign-off
     - +0.491 ns, +0.045 ns (run 4b)
     - +0.462 ns (func, slow), +0.042 ns (fast) (E6)
   * - Clock skew over both trees and macros, own clock check
     - 0.479 ns slow
     - 0.536 ns slow, 0.331 ns typical, 0.252 ns fast
   * - Clock slew, own clock check, and register clock slew at the typical corner, sign-off
     - 0.266 ns; 147 ps
     - 0.268 ns; 146.7 ps at a released register (E6)
   * - Cross-clock hold at the fast corner, hand-off parasitics
     - 0.102 ns core to cfg, 0.169 ns cfg to core
     - 0.104 ns, 0.180 ns (cross-hold check)
   * - Power on the workload, typical corner
     - 156.8 mW (run 4b)
     - 157.5 mW (E6)
   * - Static IR drop
     - 0.077% (run 5)
     - 0.077% (E6)
   * - Grid current, highest use of the derated limit
     -
     - VDD 23.6%, VSS 28.0%, both on Metal1 (current check on E6's analysis)
   * - Router violations
     - 0
     - 0

The goals of the ECO's configuration were set from the bounds of the plan of layout X4 (1,390 planned cells, 788 released cone cells, 2,497 touched nets): at most twice the planned cells added (2,780), the released cone cells removed (788), three times the touched nets rerouted (7,491), and no cell moved. They were set after layouts X1 to X3 had been seen, not before the first ECO layout as the plan asks, and have not been changed since. The final plan's bounds are a little lower (1,357, 788, 2,464).

Worst paths through the new logic
---------------------------------

On X7 the worst setup path of the block was a new one, ``u_regs.evm_limit[0]`` to ``u_report.live_alarms[5]`` (+0.032 ns, flow), a ``clk_cfg`` to ``clk_core`` transfer through the 8-bit compare. After relaxation and the 0.3 ns repair margin the flow's worst setup paths on X18 and X21 are released ones again. On X21, the paths through the new cells (every pin of an ``eco1_*`` cell, read with the flow's corners and X21's parasitics in the functional mode) have at least +0.74 ns of setup at the slow corner (``clk_core``: into ``u_report.live_alarms[5]`` and ``[3]``; ``clk_cfg``: +4.44 ns into ``u_regs.cfg_rdata[8]`` from ``u_regs.access_done``) and at least +0.26 ns of hold at the fast corner (``u_regs.event_held[5]`` and ``u_regs.exec_target[2]``), against the block's +0.557 and +0.069 ns.

Sign-off
--------

Sign-off runs of ``signoff/ssbv_eco1.toml`` were made on four layouts.

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 38

   * - Run
     - Layout
     - Command
     - Result
   * - E1
     - X14
     - ``--record --only bench,size,placement,slack,exceptions,constrained,sdc,power,routing,goals,frozen``
     - 11 of 11 passed; 20 figures written to ``runs/signoff.csv``; setup +0.331 ns, hold +0.042 ns, 157.8 mW, cells added 2,393, removed 389, moved 0, nets rerouted 5,595
   * - E2
     - X14
     - ``--release -j 10`` (whole)
     - ``electrical`` failed (fanout 9 on 67 clock leaves, slew 1.258 ns on new gated flops); stopped
   * - E4
     - X17
     - ``--record --only slack -j 1``
     - setup +0.440 ns, hold +0.042 ns, recorded
   * - E3
     - X17
     - ``--release -j 10`` (whole)
     - 22 checks passed, LVS, power, equivalence, electrical, slack, frozen and coverage among them; ``clocks`` failed: 116 register clock pins over the sign-off's 150 ps at the typical corner, worst 336.6 ps at ``u_regs.evm_limit[7]``. Stopped after 30 minutes, since X17's scan shift was found broken; IR drop, DRC, RTL comparison, gate-level simulation, mutants, goals and the record were not reached
   * - E5
     - X18
     - ``--only clocks,electrical,slack,frozen,goals,routing,antenna,placement,size -j 8``
     - slack (+0.464 ns setup, +0.033 ns hold at the fast corner), electrical, frozen, routing, placement, antenna and size passed; ``clocks`` failed: 104 register clock pins over 150 ps at the typical corner, worst 299.1 ps at ``u_report.snap_beam_worst[57]``; the ECO's goals held (2,274 cells added, 389 removed, 0 moved, 5,510 nets rerouted), and the bench goals had no figures in a partial run
   * - E6
     - X21
     - ``--record --only bench,size,placement,slack,exceptions,constrained,sdc,power,routing,goals,frozen,gatesim,rtl,ir,clocks,electrical,antenna -j 10``
     - 16 checks passed, gate-level simulation (24 of 24), the RTL comparison, IR drop, power, slack, electrical, frozen and goals among them; ``clocks`` passed all 16 of its own items (register clock slew 146.66 ps at the typical corner, at most 150) and failed only because ``signoff/pending`` still listed it (``nothing fails under the pending row ssbv_eco1:clocks: remove the row``), so the row was removed; 20 figures written to ``runs/signoff.csv`` (setup +0.462 ns, hold +0.042 ns, 157.5 mW, 12.17 m of wire); the ECO's goals held (2,258 cells added, 389 removed, 0 moved, 5,552 nets rerouted)
   * - E7
     - X21
     - ``make -j 2 signoff SIGNOFF_FLAGS="-j 10"`` in a clean clone with an empty home folder: ``signoff run signoff/ssbv_eco1.toml --release -j 10`` after the block's release run
     - SIGNOFF PASS, 30 passed (lock, rebuilt, levels and faults not applicable): DRC (590 rules of the kit's deck), LVS, gate-level simulation (24 of 24), mutants (28 of 30, control 20 of 20), coverage (99.6% of lines, 99.2% of branches), IR drop, clocks (16 of 16), frozen, goals and the record (22 of 22 against E6's figures) among them
   * - E8
     - X21
     - ``make -j 2 signoff SIGNOFF_FLAGS="-j 10"`` in a clean clone of commit 58477db with an empty home folder, with the derivative (run record R10): ``signoff run signoff/ssbv_eco1.toml --release -j 10`` after the block's release run 7
     - SIGNOFF PASS, 30 passed (lock, rebuilt, levels and faults not applicable), the record 22 of 22 against E6's figures; X21 rebuilt byte for byte (DEF 2568fae9)

.. code-block:: text

   E6 on X21:
   PASS  frozen       5 of 5 items passed, 465 s
   PASS  electrical   19 of 19 items passed, 548 s
   PASS  slack        30 of 30 items passed, 551 s
   FAIL  clocks       16 of 17 items passed, 1117 s
           fail pending/*: nothing fails under the pending row ssbv_eco1:clocks: remove the row
   PASS  rtl          7 of 7 items passed, 2436 s
   PASS  power        4 of 4 items passed, 2964 s
   PASS  routing      6 of 6 items passed, 3150 s
   PASS  ir           2 of 2 items passed, 4441 s
   PASS  gatesim      24 of 24 items passed, 4601 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

   E3 on X17:
   PASS  lvs          11 of 11 items passed, 1582 s
   PASS  power        4 of 4 items passed, 1648 s
   FAIL  clocks       14 of 16 items passed, 1803 s
           fail slew/func/typ_1p20V_25C: 336.56 ps (at most 150), u_regs.evm_limit[7]$_DFFE_PP_/CLK; 116 of 23984 pins over

Released registers clocked later
--------------------------------

New sinks on released nets load them, and the nets above new branches were routed again. At the slow corner, 1,042 released registers (978 on ``clk_core``, 64 on ``clk_cfg``) see the clock more than 0.05 ns later on X21 than on F12, by up to 0.15 ns (``u_fft.u_sss.best``, under ``clknet_leaf_556_clk_core``), and none more than 0.004 ns earlier (arrivals of both layouts read with the clock check's setup at the slow corner and compared register by register). Of the 184 leaf nets of those registers, 140 lie below a net that took a new gate or leaf buffer, 19 of them below ``clknet_leaf_277_clk_core`` with ``eco1_clockgate_0``; the other 44 lie below no new sink, and were moved by the reroute of their own nets or of nets beside them. The released ``clk_cfg`` registers reach 2.352 ns against 2.247 ns on F12, since the new ``clk_cfg`` leaves hang on the few branch nets of that tree with room, one of them 894 um from its flops. Every limit holds with this: skew 0.536 ns against 0.6 ns, the sign-off's slack and clock checks, and the cross-clock hold of the clock-pin allowance. A stage that also judged the delay that a new sink adds to the released registers below it, before choosing a net, would keep them closer to F12; that was not tried.

Release
-------

``make -j 2 signoff SIGNOFF_FLAGS="-j 10"`` ran in a clean clone of commit 7aa9170 with an empty home folder and ``build/`` linked to a cache folder. It rebuilt F12 and X21 (X21's DEF is byte for byte the working copy's), ran every own check of both layouts and the comparison of the two hand-off sets, and gave SIGNOFF PASS in both release runs, each followed by a passing grid current check with its bad inputs. During the block's run, before the ECO's, the clone was brought to commit 9dc2335 by ``git pull``: that commit adds E6's figures to ``runs/signoff.csv``, which the ECO's release run compares against, the grid current check's handling of the released DEF that an ECO run also reads (without it the check failed on E6 with two DEF inputs), and documents. The whole command took 175 minutes. The lock check is not applicable in a clone outside the project's folder; ``signoff lock`` passes in the project's folder, and so does ``--only lock`` for both configurations.

.. code-block:: text

   SIGNOFF PASS ssbv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 156.8 mW
   signoff run signoff/ssbv_eco1.toml --release -j 10 --out build/signoff/ssbv_eco1
   PASS  lvs          11 of 11 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 4177 s
   PASS  ir           2 of 2 items passed, 4954 s
   PASS  gatesim      24 of 24 items passed, 4996 s
   PASS  mutants      2 of 2 items passed, 5074 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 157.5 mW

The kit's extra DRC rules ran alone on X21 after the release, ``signoff run signoff/ssbv_eco1.toml --only drc -j 10`` (a run that is not a release applies them): the layout's GDS was checked against the database and the rules started in six tiles at 14:30. Tile 1 ended at 14:43 with ``Number of DRC errors for maximum rule set: 0`` (724 s). Tiles 0, 2 and 4 had run 18 minutes and tile 3 six minutes without ending, and tile 5 had not started, when the run was stopped at 14:49 to end the session. The density check has not run.

Extra DRC rules to the end
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the next session the same command ran alone on X21, with nothing else heavy on the machine (``signoff run signoff/ssbv_eco1.toml --only drc -j 10 --out build/signoff/eco_drc_extra``, on commit 4c0ae98's layout). It ended after 8,034 s (2 h 14 min) with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8034 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads ``ran 862 KLayout rules``, against 590 in a release run, which leaves the extra rules out. The sign-off first held the GDS to the database for about eight minutes and then ran the extra rules in six groups and the main rules in three parts, each as one KLayout process on one core. The times below come from a sample of the processes every 15 s, so each is good to 15 s, and the memory is each process's peak resident size. The deck runs with its log sent to ``/dev/null``, so the time of a single rule inside a group is not known.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 12 10 16

   * - Group
     - Rules
     - Start
     - End
     - Peak
     - Markers
   * - Extra 0
     - 179 front-end rules (NW, PWB, NBL, Act, Gat, pSD and others)
     - 18:51:55
     - 20:57:24
     - 9.5 GB
     - 0
   * - Extra 1
     - LU.a
     - 18:51:55
     - 19:03:41
     - 3.2 GB
     - 0
   * - Extra 2
     - LU.d
     - 18:51:55
     - 19:24:44
     - 5.8 GB
     - 0
   * - Extra 3
     - LU.d1
     - 19:03:56
     - 19:36:30
     - 6.5 GB
     - 0
   * - Extra 4
     - LU.c, LU.c1
     - 18:51:55
     - 19:39:15
     - 5.6 GB
     - 0
   * - Extra 5
     - 88 back-end rules (M1 to M5 .c and .d, metal fill, V1 to V4, slits)
     - 19:24:59
     - 19:43:01
     - 6.1 GB
     - 0
   * - Main, wells
     - the deck's well rules
     - 19:36:45
     - 19:47:46
     - 2.7 GB
     - 1,040 NW.b1, not counted
   * - Main, front end
     - the deck's front-end rules
     - 19:39:30
     - 19:52:32
     - 8.0 GB
     - 0
   * - Main, back end
     - the deck's back-end rules
     - 19:43:16
     - 19:57:33
     - 5.9 GB
     - 0

The front-end group of the extra rules ran longest, 125 minutes, and held the run for its last hour alone. Of the groups that hold one rule, LU.d and LU.d1 took 33 minutes each, and LU.c with LU.c1 took 47. The machine's memory in use peaked at 31.3 GB with four groups running at once. The 1,040 NW.b1 markers of the wells part all lie inside the kit's nine 256x32 banks (their centres, against the macro boxes of the DEF), which the sign-off takes as black boxes and does not count, so the check passed with ``drc_violations`` 0. The extra rules have therefore run to the end on X21, release 1.1's layout, and found nothing. The density check was not run.
