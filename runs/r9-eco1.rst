R9: release 1.1, the beam-quality alarm as ECO eco1 on flow run F12
===================================================================

Release 1.1 adds the beam-quality alarm (ID revision 0x02) to the released layout of flow run F12 as a functional ECO. ``make eco`` applies ``eco/eco1/eco1.patch`` to a copy of the RTL, testbench and model, synthesizes the copy with the release's script, plans the change against the released netlist and runs one stage, ``flow/eco.tcl``, on ``build/ssbv/6_final.odb``. The layout described here is ECO layout X18, built at 8 threads from the scripts of commit 2c942c8. Release 1.0 rebuilds as before (its stage inputs did not change).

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

The stage copies the cones, rewires the data pins of the changed registers and removes the 389 released cells that then drive nothing. It takes the fillers out, puts each new cell at the centre of its neighbours and relaxes the new gates among themselves, so that the EVM_LIMIT compare gathers between its two ends. Each new clock gate and its flops gather at the flops' centre. The detailed placer then places only the new cells while every released cell is held FIRM. Clocking follows the patched synthesis. New ungated flops (EVM_LIMIT, IRQ_STATUS[5], IRQ_ENABLE[5], the event hold, the alarm counts) and the new gates take one of 29 new leaf buffers, each on the nearest branch net of their clock's ungated tree that drives fewer than eight buffers (the kit's fanout limit), and placed at its first sink. No branch takes a new leaf where a register below it has under 0.15 ns of hold on the released layout or captures a transfer between the clocks. The snapshot registers' group gets new gates with the enable of the released snapshot gate, one gate for every eight flops. Scan enables come from the nearest net with room that carries scan_en itself. The 10 new ``clk_cfg`` flops enter chain 15 ahead of its lockup latch and the 162 new ``clk_core`` flops the other chains, in 15 groups by position. Repair works on the new cells and nets alone, with every released cell and untouched net held, to 0.3 ns of setup and 0.2 ns of hold on global routes. The rows are filled again, which gives back every filler whose gap the change left alone under its old name, and the changed nets are routed.

.. code-block:: text

   eco: 2521 clock nets protected
   eco: 1357 cells added, 389 removed
   eco: released cells moved 0
   eco: 114 clk_core and 7 clk_cfg branch nets and 1920 scan enable nets with room
   eco: 29 new leaf buffers
   eco: 225 clock nets take new sinks
   scan: 16 chains, 1497 to 1500 flops
   eco: repair added 893 cells
   eco: 5 new cells without loads after repair removed
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.524
   worst slack min 0.066

.. image:: images/eco1_cells.png

New cells of the patched cones and registers are yellow and repair cells orange, over the released cells in dark grey. The register file's additions sit at the north edge, the alarm counts and worst-EVM registers beside the report unit in the south-east, and the EVM_LIMIT compare between them.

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
     - Scan shift through every chain, cross-clock hold 0.103 and 0.185 ns; own clock check: skew 1.104 ns and slew 0.461 ns at the slow corner, and 5 new clock nets without the trunk rule
     - Open (below)

ECO figures
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released (F12)
     - ECO layout X18
   * - Cells in the layout
     - 368,279 with fillers
     - 389 removed, 2,274 added by the stage (1,357 planned, 29 leaf buffers, 893 repair, 5 swept)
   * - Released cells moved or resized
     -
     - 0 and 0 (sign-off ``frozen``)
   * - Nets rerouted
     -
     - 5,510 (sign-off ``frozen``); 3,362 of them changed by the stage, the rest moved by the router
   * - Scan chains
     - 1,488 to 1,489
     - 1,497 to 1,500; scan shift passes through all 16
   * - Setup and hold, flow's own timing
     - +0.557 ns, +0.100 ns
     - +0.524 ns, +0.066 ns
   * - Cross-clock hold at the fast corner, hand-off parasitics
     - 0.102 ns core to cfg, 0.169 ns cfg to core
     - 0.103 ns, 0.185 ns (cross-hold check)
   * - Router violations
     - 0
     - 0

The goals of the ECO's configuration were set from the bounds of the plan of layout X4 (1,390 planned cells, 788 released cone cells, 2,497 touched nets): at most twice the planned cells added (2,780), the released cone cells removed (788), three times the touched nets rerouted (7,491), and no cell moved. They were set after layouts X1 to X3 had been seen, not before the first ECO layout as the plan asks, and have not been changed since. The final plan's bounds are a little lower (1,357, 788, 2,464).

Worst paths through the new logic
---------------------------------

On X7 the worst setup path of the block was a new one, ``u_regs.evm_limit[0]`` to ``u_report.live_alarms[5]`` (+0.032 ns, flow), a ``clk_cfg`` to ``clk_core`` transfer through the 8-bit compare. After relaxation and the 0.3 ns repair margin the flow's worst setup paths on X18 are released ones again.

Sign-off
--------

Four sign-off runs of ``signoff/ssbv_eco1.toml`` were made, on three layouts.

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

.. code-block:: text

   E3 on X17:
   PASS  lvs          11 of 11 items passed, 1582 s
   PASS  power        4 of 4 items passed, 1648 s
   FAIL  clocks       14 of 16 items passed, 1803 s
           fail slew/func/typ_1p20V_25C: 336.56 ps (at most 150), u_regs.evm_limit[7]$_DFFE_PP_/CLK; 116 of 23984 pins over

The clock structure of the ECO is the open item of release 1.1. On X18 every new flop and gate hangs on one of 29 new leaf buffers, and the scan chains shift, but the new leaves sit on branch nets that are up to four buffer levels above the released leaves, so their registers see the clock up to 0.6 ns early (1.474 ns at the slow corner against the released registers' 2.0 ns and more), and the skew over both trees is 1.104 ns against the plan's 0.6 ns. The new gates of drive 1 each drive four or eight flops, which gives up to 0.461 ns of slew at the slow corner against the grade's 0.4 ns, and more than the sign-off's 150 ps at the registers at the typical corner. Five new clock nets that drive a gate count as trunks and carry no trunk rule. The fix that follows from these figures: a chain of buffers under each new leaf as deep as the released leaves sit, a buffer after each new gate as the plan asks for a gate beyond about 30 fF, and the trunk rule on new nets that drive a gate or buffer.
