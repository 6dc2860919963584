Integrating the SSB verifier
============================

``ssbv`` is delivered as a flat hard block of 3,603.84 x 1,806.84 um (6,511,562 um2) in IHP SG13G2. It has one supply pair on TopMetal2, signal pins on Metal2 and Metal3 along three edges, and two clocks from one source. This note tells the chip team what the block needs from its parent and which files describe it. Figures come from the runs named beside them. Flow run F12 is the released layout, built with the scripts of commit f7ebb2c (run record R7). Sign-off run 4b recorded its figures (run record R8), with a setup slack of 0.491 ns at the slow corner, a hold slack of 0.045 ns at the fast corner and 156.8 mW on the testbench's workload. Whole sign-off run 5, the release run, passed on the same layout (run record R8). Hand-off run H3 built and checked the hand-off set from F12 in a clean clone of commit d0a7fc3.

The decode chain and sweep timer mends of run record R12 change the RTL of every release, and each was laid out again on its released die with its released pins: F13 for the block, X22 on F13 for release 1.1, L2 for release 1.2 and A8 for release 1.3. Their ports, pins, outline, supply and clocks are those of the releases below, and their own checks pass. The hand-off sets of F13, X22, L2 and A8 pass their port checks (run record R12). A8 places each port buffer at its pin before legalization. Each has passed a whole sign-off record run with SIGNOFF PASS (run 9 on F13, E11 on X22, S4 on L2 and T4 on A8, run record R12), and each has passed its release run from a clean clone (run 11 on F13, E12 on X22, S6 on L2 and T5 on A8). The figures in the release sections below are still those of the released layouts; the mended layouts' figures are in run record R12.

Release 1.1
-----------

Release 1.1 is release 1.0 with the beam-quality alarm (ID revision 0x02, Interface of the SSB verifier, Registers), made as a functional ECO on the released layout (SSB verifier specification, Release 1.1 ECO). Its layout is ECO layout X21 of run record R9, built from F12 by ``make eco``, and ``make eco-handoff`` builds its hand-off set in ``build/handoff_eco1`` with the same files, checks and manifest as release 1.0's. Release 1.1 is signed off: the release runs of ``ssbv`` and ``ssbv_eco1`` gave SIGNOFF PASS from a clean clone (sign-off run E7, run record R9). For chip assembly:

- The pins, their order, the outline and the power grid are release 1.0's (sign-off check ``frozen`` on X21: pins, pin order, outline and the placement of every released cell unchanged). The abstracts of the two releases have the same pins, shapes and obstructions and differ only in the antenna figures of 22 pins whose nets inside the block were routed again: ``cfg_rdata[0]`` to ``cfg_rdata[9]``, ``cfg_arvalid``, ``cfg_awaddr[1]``, ``cfg_wdata[0]``, ``cfg_wdata[1]``, ``cfg_wdata[9]``, ``cfg_wdata[17]``, ``cfg_wdata[21]``, ``cfg_wdata[25]``, ``cfg_wdata[27]``, ``cfg_wdata[29]``, ``cfg_wstrb[1]`` and ``scan_mode`` (comparison of the two hand-off sets' LEF). The parent's antenna check must read the new abstract.
- Software sees ID revision 0x02, EVM_LIMIT at 0x02C, SNAP_ALARMS at 0x11C, IRQ bit 5 and the worst EVM code in SNAP_BEAM bits 31:24. No port and no record field changed.
- Chain 15 holds 1,498 flops and the others 1,497 to 1,500, so a pattern load takes 1,500 shift cycles.
- The clock-pin allowance stands at 0.10 ns. On X21, with the hand-off parasitics of the fast corner, the block's transfers between the clocks leave 0.104 ns when ``clk_cfg`` arrives later (core to cfg hold at ``u_regs.core_in_reset``) and 0.180 ns when it arrives earlier (cfg to core hold at ``u_regs.bank_addr[6]``), against 0.102 ns and 0.169 ns on F12 (cross-clock hold check, R9).
- The new sinks load some released clock nets, so 1,042 released registers see the clock more than 0.05 ns later than on F12 at the slow corner, by up to 0.15 ns (R9). The block's own timing and every clock limit hold; the port groups below show what reaches the pins.

The port timing changed by at most 0.15 ns in the groups below, and every sampled port still meets its budget in the parent's view (hand-off check of X21: 150 paths, the views within 4.1 ps of the block's own timing). The table gives each group's worst slack through the views of each release and the largest change of any sampled port, in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 16 16 30

   * - Group
     - Corner
     - Check
     - Release 1.0
     - Release 1.1
     - Largest change
   * - ``cfg_*`` inputs
     - fast
     - hold
     - 0.116 ns
     - 0.123 ns
     - +0.009 ns (``cfg_arvalid``)
   * - ``cfg_*`` outputs
     - fast
     - hold
     - 0.031 ns
     - 0.022 ns
     - +0.040 ns (``cfg_rdata[0]``)
   * - ``cfg_*`` outputs
     - slow
     - setup
     - 7.213 ns
     - 7.111 ns
     - -0.144 ns (``cfg_rdata[0]``)
   * - ``obs_*`` inputs
     - slow
     - setup
     - 2.428 ns
     - 2.420 ns
     - -0.008 ns (``obs_tvalid``)
   * - ``obs_*`` inputs
     - fast
     - hold
     - 0.133 ns
     - 0.136 ns
     - +0.002 ns (``obs_tdata[0]``)
   * - East outputs
     - slow
     - setup
     - 0.980 ns
     - 0.956 ns
     - -0.024 ns (``fwd_tvalid``)
   * - East outputs
     - fast
     - hold
     - 0.145 ns
     - 0.147 ns
     - +0.005 ns (``fwd_tvalid``)

In the shift mode the scan inputs' hold at the slow corner fell by up to 0.092 ns (``scan_in[15]``, 0.327 to 0.235 ns) and stays positive at every corner (0.070 ns at the fast one). The slacks are the parent's view, so the ``cfg_*`` outputs' hold carries the lost reconvergence credit (Port timing through the views). Release 1.0's figures here are from the hand-off check of F12 in the working copy, which repeats hand-off run H3. ``make eco-handoff-compare`` writes the whole comparison, every corner and both modes, to ``build/ssbv_eco1/checks/releases.txt``.

Release 1.2
-----------

Release 1.2 is the three-lane derivative ``ssbv_lanes3``: release 1.1's function, registers and revision with three correlator lanes, a search in three steps, ID 0x55B7_0203 and eight SRAMs (SSB verifier specification, Release 1.2 derivative). It is a hard block of its own, flow run L1 of run record R10, built by ``make LEVEL=ssbv_lanes3 gds`` from the derivative's sources. ``make LEVEL=ssbv_lanes3 handoff`` builds its hand-off set in ``build/handoff_lanes3`` with the block's file names, checks and manifest. The figures here come from L1's own checks, its hand-off check and the derivative's sign-off record run S1 (R10). The derivative is signed off: its release run from a clean clone of commit 58477db gave SIGNOFF PASS (sign-off run S3, run record R10), with the same slack and power as S1.

The derivative is 3,080.64 x 1,546.02 um (4,762,731 um2). The ports, their edges and layers, the clocks, modes, resets, constraints, supplies and the grade set-up are the block's, so the sections below hold for it apart from the figures of this section. The pins sit in these spans:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Pins
     - Edge
     - Span on L1 (um from the die's south-west corner)
   * - ``obs_*``
     - West
     - y 417.5 to 459.5
   * - ``fwd_*``
     - East
     - y 331.0 to 388.1
   * - ``pss_*``
     - East
     - y 1,116.4 to 1,157.5
   * - ``rpt_*``
     - East
     - y 1,191.1 to 1,293.6
   * - ``cfg_*``, ``clk_*``, ``rst_*``, ``scan_*``
     - North
     - x 1,613.8 to 1,983.4

The clock-pin allowance stays at 0.10 ns. On L1, with the hand-off parasitics of the fast corner, the transfers between the clocks leave 0.154 ns when ``clk_cfg`` arrives later (core to cfg hold at ``u_regs.searching_seen``) and 0.153 ns when it arrives earlier (cfg to core hold at ``u_regs.bank_lane[1]``) (cross-clock hold check, R10). The mean clock arrivals at the port registers, from the sign-off's clock check on S1, are these:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 1.939 ns
     - 1.288 ns
     - 0.910 ns
   * - ``clk_cfg``
     - 1.923 ns
     - 1.199 ns
     - 0.801 ns

The flow's clock check gives an insertion of 2.179 ns and a skew of 0.367 ns over both trees and the SRAMs at the slow corner. The block draws 89.96 mW on the testbench's workload at the typical corner (S1), and the static IR drop is 0.062% on VDD and 0.055% on VSS. The grid's current density stays at 23.1% (VDD) and 22.3% (VSS) of the derated limits. Chains hold 1,172 to 1,173 flops, so a pattern load takes 1,173 shift cycles.

The port check of the hand-off set compared 150 paths through the views with the block's own timing and found them within 3.2 ps. Each port group's worst slack in the parent's view, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Group
     - Corner
     - Check
     - Worst slack
   * - ``cfg_*`` inputs
     - fast
     - hold
     - 0.109 ns (``cfg_arvalid``)
   * - ``cfg_*`` outputs
     - fast
     - hold
     - 0.039 ns (``cfg_irq``)
   * - ``cfg_*`` outputs
     - slow
     - setup
     - 7.035 ns (``cfg_awready``)
   * - ``obs_*`` inputs
     - slow
     - setup
     - 2.411 ns (``obs_tvalid``)
   * - ``obs_*`` inputs
     - fast
     - hold
     - 0.123 ns (``obs_tdata[0]``)
   * - East outputs
     - slow
     - setup
     - 0.973 ns (``fwd_tdata[0]``)
   * - East outputs
     - fast
     - hold
     - 0.081 ns (``pss_tvalid``)

Release 1.3
-----------

Release 1.3 is the fast grade ``ssbv_fast``: release 1.1's function, registers, revision and ID (0x55B7_0209) with ``clk_core`` at 6.510 ns and ``clk_cfg`` at 13.020 ns (SSB verifier specification, Release 1.3 fast grade). It is a hard block of its own, flow run A6 of run record R11, built by ``make LEVEL=ssbv_fast gds`` from the fast grade's sources. ``make LEVEL=ssbv_fast handoff`` builds its hand-off set in ``build/handoff_fast`` with the block's file names, checks and manifest. The figures here come from A6's own checks, its hand-off check and the fast grade's sign-off record run T2 (R11). Release run T3 from a clean clone gave SIGNOFF PASS on the same layout.

The fast grade is 3,694.08 x 1,852.20 um (6,842,175 um2). The ports, their edges and layers, the modes, resets, supplies and the grade set-up are the block's, and the constraints are the block's at the new periods, so the sections below hold for it apart from the figures of this section. Its timing views and resolved constraints carry the fast grade's clocks. The signal pins stand on release 1.0's edges in release 1.0's order (pin-order check, R11), at these spans:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Pins
     - Edge
     - Span on A6 (um from the die's south-west corner)
   * - ``obs_*``
     - West
     - y 429.2 to 484.7
   * - ``pss_*``, ``fwd_*``
     - East
     - y 395.6 to 1,152.5, in release 1.0's order: ``pss_*``, ``fwd_*``, ``pss_*``, ``fwd_*``, ``pss_*`` from the south
   * - ``rpt_*``
     - East
     - y 1,155.0 to 1,417.9
   * - ``cfg_*``, ``clk_*``, ``rst_*``, ``scan_*``
     - North
     - x 1,606.1 to 2,032.3

The spacing along an edge follows the fast grade's outline, so the pins do not sit at release 1.0's coordinates, and a parent that routes to release 1.1's pins needs its routes stretched to the fast grade's. The supply pins follow the fast grade's power grid.

The port latencies differ from release 1.1's as follows, measured by the testbench on each release's RTL:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Latency, in cycles of ``clk_core``
     - Release 1.1
     - Release 1.3
   * - ``obs_*`` to ``fwd_*``
     - 3
     - 3
   * - Completing sample to ``pss_tvalid``
     - 43
     - 50
   * - The SSB's last sample to ``rpt_tvalid`` (workload)
     - 13,780
     - 13,806

A write of SWEEP_GUARD, SWEEP_PERIOD or SPAN acts one core cycle after its ``clk_cfg`` edge, one cycle later than in release 1.1, and EVM_LIMIT keeps its rule exactly. The core reset must last at least 8 cycles, as the interface description already asks, because HB2's line is cleared by it.

The clock-pin allowance stays at 0.10 ns. On A6, with the hand-off parasitics of the fast corner, the transfers between the clocks leave 0.170 ns when ``clk_cfg`` arrives later (core to cfg hold at ``u_regs.core_in_reset``) and 0.123 ns when it arrives earlier (cfg to core hold at ``u_regs.bank_addr[5]``) (cross-clock hold check, R11).

The flow's clock check gives an insertion of 2.309 ns and a skew of 0.398 ns over both trees and the SRAMs at the slow corner (0.327 and 0.356 ns at the typical and fast corners). On the workload at 153.6 MHz the block draws 192.1 mW at the typical corner, against 157.5 mW for release 1.1 at 130 MHz, and the static IR drop is 0.077% on VDD and 0.115% on VSS (T2). The grid current check on T2's IR analysis uses at most 58.3% of the derated limit (VSS, Metal1). Chains hold 1,677 to 1,678 flops, so a pattern load takes 1,678 shift cycles.

The port check of the hand-off set compared 150 paths through the views with the block's own timing and found them within 7.4 ps (``make LEVEL=ssbv_fast handoff-check``), and its self-test failed on every bad input. Each timing view is written in a session of its own corner, so the fast view carries the fast corner's delays.

The hand-off set
----------------

``make handoff`` builds the set in ``build/handoff`` from the final layout in ``build/ssbv``, so it follows the layout whenever the flow runs again. Every file is named after the block, and ``ssbv_manifest.csv`` lists each with its kind, corner or mode, SHA-256 and the script that wrote it. ``make handoff-check`` times the ports through the views and compares them with the block's own timing (Port timing through the views), and ``make handoff-selftest`` feeds each hand-off script a missing or bad input, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``ssbv.gds``
     - Layout with the kit's cell and SRAM layouts merged in
   * - ``ssbv.def``, ``ssbv.v``
     - Routed layout, and its netlist without fill cells
   * - ``ssbv.lef``
     - Abstract: pins, supply pins and obstructions
   * - ``ssbv_CORNER.spef``
     - Parasitics of each extraction corner
   * - ``ssbv_MODE_CORNER.lib``
     - Timing view of the block in mode ``func`` or ``shift``, without port drivers and loads
   * - ``ssbv_MODE_CORNER.sdc``
     - The block's constraints with every port delay resolved to a number
   * - ``ssbv_grade.tcl``
     - The long-life grade as three procedures: derates and limits, the clock trunk rule and the current-density limits

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The SRAMs' fast views are characterized at -55 C and were used at the fast corner. Every SDC and the grade script read nothing outside the set, and the manifest step fails if one of them sources a file or names a path of the machine.

Which view at which corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Parasitics
     - Liberty
     - Used for
   * - Slow, 1.08 V, 125 C
     - max RC, capacitance x 1.12
     - ``ssbv_func_slow_1p08V_125C.lib``
     - Setup, slew and capacitance
   * - Typical, 1.20 V, 25 C
     - nominal
     - ``ssbv_func_typ_1p20V_25C.lib``
     - Power and clock-pin slew
   * - Fast, 1.32 V, -40 C
     - min RC, capacitance x 0.88
     - ``ssbv_func_fast_1p32V_m40C.lib``
     - Hold

The ``shift`` views stand in for the ``func`` ones while the parent times scan shift. The kit's extraction rules hold one nominal model, so the corner SPEFs scale every capacitance of the flow's own extraction by 1.12 and 0.88. These are the factors of the sign-off's extraction corners (wire capacitance 2,071, 1,849 and 1,628 pF in whole sign-off run 5). Resistance stays nominal at every corner.

The views' delay arcs are nominal, while their setup and hold arcs already hold the block's derated internal paths. A parent therefore applies the grade's derates (``ssbv_grade_timing``) to the whole design, the ``ssbv`` cell included. That is how the port check of hand-off run H3 read them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Pin
     - Function mode
     - Scan shift
     - Note
   * - ``clk_core``
     - 130 MHz (7.692 ns)
     - 25 MHz (40 ns)
     - North edge, Metal2
   * - ``clk_cfg``
     - 65 MHz (15.384 ns)
     - 25 MHz (40 ns)
     - Half the core rate from the same source, rising edges aligned

Transfers between the two domains are timed as synchronous with one core period, and the block has no synchronizer on data. The parent must therefore bring both clocks from one source and deliver their rising edges to the two pins together. The block's register transfers between the domains (hand-off run H3, hand-off SPEFs, 0.23 ns setup and 0.05 ns hold uncertainty already counted) leave this much for a misalignment at the pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk_cfg`` edge against ``clk_core``
     - Binding path and corner
     - Slack left
   * - Later
     - core to cfg hold, fast
     - 0.102 ns
   * - Earlier
     - cfg to core hold, fast
     - 0.169 ns

We ask the parent to hold the two pins within 0.10 ns of each other at every corner, with its own on-chip variation included. Note that on F12 this leaves only 2 ps when ``clk_cfg`` arrives later. The setup side binds later (0.580 ns, cfg to core at the slow corner).

The parent balances its tree against the block's insertion delay, which is the mean clock arrival at the block's registers after the edge at its pin. The port budgets below count from that arrival too.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean register arrival
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 2.034 ns
     - 1.330 ns
     - 0.926 ns
   * - ``clk_cfg``
     - 1.988 ns
     - 1.245 ns
     - 0.838 ns

These are the sign-off's figures from whole sign-off run 5, which gives a clock skew of 0.357 ns. The flow's clock check takes late arrivals with the grade's derate. It finds the largest insertion at 2.319 ns and a skew over both trees and the SRAMs of 0.479 ns, both at the slow corner (clock check, flow run F12). The Liberty views also carry the trees as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Resets
------

Both resets are asynchronous at the pin and enter a two-stage synchronizer on their own clock. The clocks must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Pin
     - Minimum low time
     - Function mode
     - Scan shift
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Bounded to one core period, no hold check
     - Bypasses the synchronizer. 40% of the period, hold timed
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - Bounded to one register period, no hold check
     - Bypasses the synchronizer. 40% of the period, hold timed

In scan shift the tester drives each reset directly and holds it through the shift.

Ports and budgets
-----------------

Every input of the block is driven in its constraints by an ``sg13g2_buf_4``, and every output drives the load below. The budget is the time that the parent may use outside the block. An input budget of 2.7 ns means that the data must reach the pin within 2.7 ns of the mean register arrival of its clock, and an output budget of 4.2 ns means that the parent's capturing register needs the data 4.2 ns before the next such arrival. The minimum of each input and output delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 25 12 11 18 11 10 13

   * - Ports
     - Clock
     - Edge
     - Position (um)
     - Layer
     - Budget
     - Load
   * - ``obs_tvalid``, ``obs_tdata[31:0]``
     - clk_core
     - west
     - y 811 to 905
     - Metal3
     - 2.7 ns in
     -
   * - ``fwd_tvalid``, ``fwd_tdata[31:0]``
     - clk_core
     - east
     - y 816 to 935
     - Metal3
     - 4.2 ns out
     - 20 fF
   * - ``pss_tvalid``, ``pss_tdata[31:0]``
     - clk_core
     - east
     - y 463 to 1,120
     - Metal3
     - 4.2 ns out
     - 20 fF
   * - ``rpt_tvalid``, ``rpt_tdata[63:0]``
     - clk_core
     - east
     - y 1,180 to 1,555
     - Metal3
     - 4.2 ns out
     - 20 fF
   * - AXI4-Lite inputs (``cfg_aw*``, ``cfg_w*``, ``cfg_bready``, ``cfg_ar*``, ``cfg_rready``)
     - clk_cfg
     - north
     - x 1,582 to 1,983
     - Metal2
     - 6.9 ns in
     -
   * - AXI4-Lite outputs and ``cfg_irq``
     - clk_cfg
     - north
     - x 1,630 to 1,977
     - Metal2
     - 6.9 ns out
     - 10 fF
   * - ``clk_core``, ``clk_cfg``
     -
     - north
     - x 1,706 to 1,767
     - Metal2
     -
     -
   * - ``rst_core_n``, ``rst_cfg_n``
     - own clock
     - north
     - x 1,904 to 1,905
     - Metal2
     - 40% in
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - see Scan
     - north
     - x 1,567 to 1,906
     - Metal2
     - 40% in shift (``scan_en`` and ``scan_mode`` static, see Scan)
     - 10 fF

Positions are the pin centres along the edge, from the block's origin, as the abstract of hand-off run H3 places them. Every AXI4-Lite output and every east output leaves from a register, and no path runs through the block from an input pin to an output pin.

In the resolved SDC files each delay counts from the clock edge at the block's pin instead. For ``obs_tdata[0]`` at the slow corner, the maximum input delay is 2.7 ns plus the late arrival of 2.251 ns at the reference register, so 4.951 ns (hand-off run H3). An output delay loses the arrival instead, so ``fwd_tdata[0]`` has a maximum output delay of 4.2 - 1.921 = 2.279 ns, taken with the early arrival at which setup is captured. The reference registers and their arrivals are listed at the top of each SDC file. These numbers change with every layout, which is why the set is rebuilt from the layout and not kept by hand.

Port timing through the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` builds a parent that holds only an instance of ``ssbv``, reads the hand-off LEF, Liberty, SDC and grade script in it, and takes the worst setup and hold slack through 25 sample ports at each corner. The block is timed on its routed layout with the project's own constraints, once as signed off and once without clock reconvergence credit. A view cannot carry that credit, because it arises where a port path and the reference register share clock buffers inside the block. The check fails where the view and the block without credit differ by more than 30 ps, or where a slack is negative. In hand-off run H3 all 150 paths passed, and the largest difference was 4.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Group
     - Largest difference
     - Credit lost, at most
     - Least setup slack in the views
     - Least hold slack in the views
   * - obs inputs
     - 1.7 ps
     - 0
     - 2.428 ns (slow)
     - 0.133 ns (fast)
   * - fwd, pss, rpt outputs
     - 2.7 ps
     - 157 ps
     - 0.980 ns (slow)
     - 0.145 ns (fast)
   * - AXI4-Lite inputs
     - 1.0 ps
     - 0
     - 6.180 ns (slow)
     - 0.116 ns (fast)
   * - AXI4-Lite outputs
     - 1.6 ps
     - 283 ps
     - 7.213 ns (slow)
     - 0.031 ns (fast)
   * - scan inputs, shift
     - 1.8 ps
     - 0
     - 20.569 ns (slow)
     - 0.089 ns (fast)
   * - scan outputs, shift
     - 4.0 ps
     - 126 ps
     - 21.059 ns (slow)
     - 0.086 ns (fast)

The outputs on ``clk_cfg`` lose the most, because that tree starts with a chain of buffers that a launching register and the reference register share. A parent timed with the views therefore sees less hold margin on those outputs than the block has, down to 31 ps at the fast corner (``cfg_irq``). Their true margin is the block's own, 0.146 ns for ``cfg_irq`` and 0.148 ns for ``cfg_rdata[0]``.

Scan
----

Scan shift holds ``scan_en`` and ``scan_mode`` high, runs both clocks at 40 ns and gives every other port 40% of the period. The two are static in both modes. The constraints hold them by case analysis, low in the functional mode and high in shift, so the block does not time them, and they must have settled before the first clock edge after they change. ``scan_mode`` also bypasses both reset synchronizers. ``scan_in[i]`` feeds chain *i*, which leaves on ``scan_out[i]``. A scan input is timed on the clock of its chain's first flop and a scan output on that of its last.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 14
     - clk_core
     - 1,488 or 1,489
   * - 15
     - clk_cfg, then clk_core behind the lockup latch ``scan_lockup_15``
     - 1,488 (324 on clk_cfg)

The lengths are those of flow run F12 (placement log). Chain 15 starts with the register side's flops and passes into ``clk_core`` flops through a lockup latch that is open while ``clk_cfg`` is low. Its input shifts on ``clk_cfg`` and its output on ``clk_core``, and every other chain stays on ``clk_core``. The longest chain sets the shift time, 1,489 cycles of 40 ns or 59.6 us a pattern load.

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Layer
     - Shapes
   * - ``VDD``
     - TopMetal2
     - 18 straps, 10 um wide, x 20.16 to 3,583.68, centred at y 61.34 and every 100 um up to 1,761.34
   * - ``VSS``
     - TopMetal2
     - 18 straps, 10 um wide, same length, centred at y 41.34 and every 100 um up to 1,741.34

On the workload of the testbench the block takes 156.8 mW at the typical corner (whole sign-off run 5), which is 131 mA at 1.2 V. Leakage is 0.04 mW of that at the typical corner. The static IR drop inside the block is 0.077% on VDD (0.925 mV) and 0.077% on VSS (0.926 mV), with every strap held at its ideal voltage along its whole length (whole sign-off run 5). That leaves 2.92% of the 3% budget, 35 mV, for the parent's grid and package. The block's figure leaves out the drop along its own straps, so the parent's share must cover it, and the parent must join every one of the 36 straps.

The grid's DC current density stays within 80% of the technology LEF's limits. At the workload's 156.8 mW the highest use is 27.9% of that derated limit on VSS Metal1 (0.224 of 0.8 mA/um) and 23.6% on VDD Metal1, and no other layer goes above 2.5% (current check on whole sign-off run 5). ``ssbv_grade_current_limits`` returns the same derated limits from the parent's copy of the technology LEF.

Layers, keep-outs and halos
---------------------------

The block routes its signals on Metal1 to Metal5 and its grid on Metal1 rails, Metal4 and Metal5 over the SRAMs, TopMetal1 and TopMetal2. The abstract closes Metal1 to Metal5 and TopMetal1 over the whole die, and leaves TopMetal2 open apart from the supply straps. The parent can route TopMetal2 across the block between the straps, keeping 5 um from them (rule TM2.bR applies beside the 10 um straps). Nothing of the parent may be placed or routed over the block on Metal1 to TopMetal1.

The block's own rows start 20.16 um inside its west and east edges and 11.34 um or more inside the north and south edges, and its straps end 20.16 um short of the west and east edges. The signal pins are 0.2 um wide, 0.72 um deep and lie on the die edge. The densest run is on the north edge, 153 pins in 417 um (2.7 um apart on average) against the Metal2 pitch of 0.48 um, so the parent needs no halo for access beyond its router's own spacing to the block's edge. Its cells may abut the block.

The trunks of both clock trees inside the block use a rule of twice the width and twice the spacing on Metal4 and Metal5 (``ssbv_grade_trunk_rule``). The parent's tree that feeds the two clock pins should carry the same rule.

Fill and density
----------------

The block's GDS holds its cells, wires, filler cells and nothing else: no metal, active or poly fill. Fill is left to the chip's own fill step, which may fill over and inside the block on every layer. The kit's density rules, run on the derivative's layout L1 by the sign-off command (run record R10), give these densities for the block alone:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layer
     - L1 alone
     - Kit's global limits
     - 800 x 800 um windows under 25% (Activ, Metal1 to Metal5)
   * - Activ
     - 32.8%
     - 35% to 55%
     - none
   * - GatPoly
     - 19.0%
     - 15% or more
     - no window rule
   * - Metal1
     - 29.6%
     - 35% to 60%
     - none
   * - Metal2
     - 15.6%
     - 35% to 60%
     - all 21
   * - Metal3
     - 19.5%
     - 35% to 60%
     - 17 of 21
   * - Metal4
     - 16.8%
     - 35% to 60%
     - all 21
   * - Metal5
     - 10.9%
     - 35% to 60%
     - all 21
   * - TopMetal1
     - 9.7%
     - 25% to 70%
     - no window rule
   * - TopMetal2
     - 19.2%
     - 25% to 70%
     - no window rule

No layer is over its maximum, so the chip's fill can bring every layer within the kit's limits; without fill the block alone would not pass them. The densities of releases 1.0 and 1.1 were not measured; their cells and routing differ from L1's only in count and place, and the same shortfall is to be expected there. The block's timing, parasitics and hand-off views are without fill: the coupling that the chip's fill adds to the block's nets was not analysed, and the chip team should allow for it, or fill with the spacing to signal wires that its own extraction assumes.

SRAM pins tied inside
---------------------

Each of the 14 SRAMs (nine ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and five ``RM_IHPSG13_1P_512x64_c2_bm_bist``) has its BIST inputs held inactive, ``A_DLY`` tied high and ``A_BM`` tied to all ones in the RTL. No BIST pin reaches the block's edge, so a memory BIST of the chip cannot reach these SRAMs.

Grade set-up
------------

``ssbv_grade.tcl`` defines three procedures and runs nothing when sourced.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Procedure
     - Sets
   * - ``ssbv_grade_timing``
     - Late and early derates on cells and nets, data slew 1.0 ns, clock slew 0.4 ns and fanout 8
   * - ``ssbv_grade_trunk_rule``
     - Non-default rule ``clock_trunk`` on a loaded layout
   * - ``ssbv_grade_current_limits TECH_LEF``
     - List of layer, type, LEF limit, 80% limit and unit

The derates are taken from the grade's constraints of the commit that builds the set. Since commit a17dc18 the late derate is 1.113 (1.05 x 1.06, stacked) and the early one 0.95. Hand-off run H3 was built on commit d0a7fc3 with these derates, and the port figures above are from that build.

Known misses and weaknesses
---------------------------

The block carries these items, which concern its parent:

- In release 1.1 (ECO layout X21), 1,042 released registers see the clock more than 0.05 ns later than on F12 at the slow corner, by up to 0.15 ns, below the clock nets that took the new sinks; the clock skew over both trees is 0.536 ns there, within the plan's 0.6 ns, and the new ``clk_cfg`` leaves sit on few nets, one of them 894 um from its flops (run record R9).
- The kit's extra DRC rules do not run in a release run of the sign-off at this size. They were started on their own on flow runs F6 and F12 and ran to the end on neither (run record R8). They ran to the end, alone, on ECO layout X21 of release 1.1 (run record R9) and on the derivative's L1 (run record R10), with no marker on either; release 1.0's F12 itself has not been checked against them.
- The block's GDS holds no fill and is under the kit's minimum densities on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (Fill and density).
- The grid current check reads one workload run at the typical corner, averaged, against the 125 C limits. Peak and RMS currents are not checked.
- The two-cycle rule for the 512x64 SRAMs is checked by assertions inside the block, and the capture two cycles after the read only through the decoded results.
- A decode waits for the capture ring to hold the SSB's last symbol, so a stream that stops after a peak holds STATUS.DECODING until more samples come or the core is reset.
- Three clock gates drive up to 37.7 fF on flow run F12, over the 30 fF that the plan allows a gate of drive 1; every clock slew limit is met.

The hand-off views carry these:

- The views lose the clock reconvergence credit of the port paths, up to 283 ps on ``clk_cfg`` outputs in hand-off run H3 (Port timing through the views). They are pessimistic there, never optimistic by more than the 30 ps tolerance.
- The max and min RC corners scale capacitance only. No extraction of the block at a real max or min RC model was made, because the kit holds none.
- The views leave out path exceptions with ``-through`` or ``-to``. The only such exception, the 512x64 SRAMs' two-cycle path, lies inside the block and touches no port.
- The resolved SDC files still name the SRAMs' output pins for that exception. A parent that reads them with only the Liberty view gets a warning for each pin, and the exception does nothing there.
- The port check samples 25 ports of the 317, a few from each group. The resets, ``scan_en`` and ``scan_mode`` were not sampled.
- The abstract was checked against the DEF by the project's script. No router of a parent has used it yet.
