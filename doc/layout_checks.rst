Post-layout checks
==================

The routed ``ssbv`` block gets four checks of our own beside the sign-off command. They look at what the sign-off does not: the clock tree at every corner and mode, the trunk rule and layers of the clock trunks, the current density of the supply grid, and the wide-line spacing of the TopMetal2 supply straps. Each is a make target in ``layout_checks.mk`` that reads the final layout and writes its reports to ``build/ssbv/checks/``. A target passes only when its script exits with 0 and the last line of its log is a ``PASS`` line. A missing input, a line that cannot be parsed, a crash or a time-out fails it, and so does a miss.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Target
     - Script
     - Reads
     - Report
   * - ``check-clocks``
     - ``scripts/check_clocks.tcl``
     - Database, parasitics, Liberty of each corner, both modes' constraints
     - ``clocks/CORNER-MODE.log``
   * - ``check-trunks``
     - ``scripts/check_trunks.tcl``
     - Database
     - ``trunks.rpt`` (one line a net), ``trunks.log``
   * - ``check-current``
     - ``scripts/check_current.py``, ``scripts/check_current.tcl``
     - The sign-off's IR output and ``report.json``, database, current limits
     - ``current/current.rpt``, ``current.log``, ``current_ir.log``
   * - ``check-tm2``
     - ``scripts/check_tm2.py``
     - Merged GDS, the PDK's KLayout layer and rule files
     - ``tm2.rpt``, ``tm2.log``

``make layout-checks`` runs the clock, trunk and TopMetal2 checks. The current check reads the sign-off's IR analysis, which takes about 25 minutes, so ``make signoff`` runs it last, on the output folder of the whole run, and ``make ci`` does not run it. The inputs are make variables, so the checks can run on a copy of a layout while ``build/`` is being rebuilt, for example ``make check-trunks CHECK_ODB=/tmp/copy/6_final.odb LAYOUT_CHECKS=/tmp/copy/checks``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Variable
     - Default
     - Read by
   * - ``CHECK_ODB``
     - ``$(BUILD)/6_final.odb``
     - clocks, trunks, current
   * - ``CHECK_SPEF``
     - ``$(BUILD)/6_final.spef``
     - clocks
   * - ``CHECK_GDS``
     - ``$(BUILD)/6_final.gds``
     - tm2
   * - ``CURRENT_LIMITS``
     - ``$(BUILD)/grade_current_limits.csv``
     - current
   * - ``CURRENT_IR``
     - ``$(LAYOUT_CHECKS)/current/signoff``, made by ``current-ir``
     - current
   * - ``CURRENT_DEF``
     - ``CHECK_ODB`` with ``.def`` in place of ``.odb``
     - current, for its checksum
   * - ``CURRENT_START_DEF``
     - empty; the released DEF for an ECO's run
     - current, the frozen start that an ECO's run also read
   * - ``CURRENT_IR_TIMEOUT``
     - 5400 s for the sign-off's ir run
     - current
   * - ``LAYOUT_CHECKS``
     - ``$(BUILD)/checks``
     - all, for reports
   * - ``CHECK_TIMEOUT``
     - 1200 s for each layout session
     - all

Apart from the checksum that the current check takes of the final DEF, none of the checks reads the final DEF or the routed netlist. Every layout session runs on 4 threads.

Clock tree
----------

The clock check loads one corner in each session, because several corners in one session mix their latencies. It runs six sessions, two at a time: the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (the SRAM views of the fast corner are at -55 C), each with the ``func`` and ``shift`` constraints. The constraints are read after the tree is marked as built, so that the port delays follow the mean clock arrival, and every clock is propagated. All corners read the same SPEF, because the PDK's extraction rules hold one model. A driver without parasitics fails the session.

It measures three things:

- Insertion delay: the late arrival, with the grade's late derate (1.113), at every register clock pin of each clock and at the ``A_CLK`` pin of each SRAM, given as minimum, mean and maximum.
- Skew: the latest less the earliest of all those arrivals, both trees and the macros together.
- Slew: the larger of rise and fall slew at every pin of the clock network as ``clock_nets`` walks it from the clock ports. That takes in the ports, the inputs and outputs of every buffer, inverter and clock gate, the register and macro clock pins, and an antenna diode on the ``clk_core`` root net. The ten worst pins are listed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Figure
     - Limit
     - Where
     - Source
   * - Insertion delay
     - 3.0 ns
     - slow corner, both modes
     - SSB verifier specification, Clock tree and power grid
   * - Skew
     - 0.6 ns
     - every corner and mode
     - SSB verifier specification, Clock tree and power grid
   * - Clock slew
     - 0.4 ns
     - every corner and mode
     - Long-life grade (SSB verifier specification, introduction)
   * - Clock slew over 0.2 ns
     - counted, not checked
     - slow corner
     - Build target of the tree (Design review, R7)

The sign-off limits file holds no clock limit, so the limits are set in ``layout_checks.mk`` from the specification.

Clock trunks
------------

A trunk net is a net of the clock network that reaches no register or macro clock pin, from the root pin down to the last buffer level. The check finds them with the procedures in ``flow/clock_nets.tcl``, with one difference: an antenna diode that routing put on a trunk does not count as a clock sink. On the R1 layout that keeps the ``clk_core`` root net among the trunks.

The long-life grade routes trunks on Metal4 and Metal5 at twice the width and twice the spacing of the layer's own rule (the ``clock_trunk`` non-default rule that the power grid stage creates). Pin access still needs short pieces on Metal1 to Metal3, and the router changes layers at the default width, so the check allows these within the bounds below. A piece's length is its long side less its width, which is the centre line of a path segment.

- The net carries the ``clock_trunk`` rule and has a routed wire.
- It has no wire above Metal5.
- No Metal1 to Metal3 piece is longer than 3.0 um (``TRUNK_STUB_UM``).
- On a net longer than 50 um (``TRUNK_SHARE_FROM_UM``), Metal1 to Metal3 hold at most 10% of the wire (``TRUNK_LOWER_SHARE_PCT``). A shorter net, such as a clock gate driving the buffer beside it, may stay below Metal4 in pieces of 3.0 um or less.
- Every Metal4 and Metal5 piece is at least 0.4 um wide, twice the 0.2 um default. A narrower piece passes only if it is 3.0 um long or less and lies within 3.0 um of a via of the same net, or within 10 um (``TRUNK_PIN_REACH_UM``) of a cell that the net connects, where the router narrows the rule for pin access.

The bounds were set from the R1 layout, whose longest Metal1 to Metal3 piece is 1.80 um and whose worst share on a net over 50 um is 8.4%.

Supply current density
----------------------

The current check judges the supply grid at the power of the testbench's workload. It takes the current of every grid resistor from the sign-off's own IR analysis, so that the currents rest on the same workload, instance power and grid model as the sign-off's ir check. That analysis runs the workload (``test=workload``, seed 1) on the final netlist, takes the power of each instance at the typical corner (1.20 V, 25 C) in the functional mode, and solves VDD and VSS with the sources on their 18 TopMetal2 pins each. The sign-off writes ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` to its output folder. Each line holds the two nodes of one resistor (layer, x and y in microns) and its current in amperes, about 930,000 lines a net on flow run 6.

The sign-off writes these files only while it runs. ``make signoff`` therefore runs ``check-current`` and its self-test after the whole run, with ``CURRENT_IR=build/signoff/ssbv``, so that the check reads the IR analysis of the run that signs the layout off. Run alone, ``check-current`` first runs a step of its own, the ``current-ir`` target:

.. code-block:: sh

   signoff run signoff/ssbv.toml --only ir --out build/ssbv/checks/current/signoff

It reads the layout in ``build/`` that the configuration names, writes its verdict lines to ``current_ir.log`` and fails on any exit status but 0 or after ``CURRENT_IR_TIMEOUT``. On flow run 6 it took 22 and 29 minutes in two runs, about half of that to build and run the workload simulation on the routed netlist. To read a finished folder instead, give it on the command line, for example ``make check-current CURRENT_IR=build/signoff/ssbv`` after a whole run. No analysis is then run.

Before it reads a current, the check makes sure that the folder belongs to the layout it measures. The ir check in ``report.json`` must be ``pass``, and the checksum of the DEF that the run read must equal that of ``CURRENT_DEF``, the final DEF that was written with ``CHECK_ODB``. An ECO's sign-off run reads two DEF files, the ECO layout and the released one as its frozen start; ``CURRENT_START_DEF`` names the start, which must be among them, and the other must match ``CURRENT_DEF`` (``make eco-check-current`` sets both). The check cannot tell the two roles apart by itself: given the two DEF files the other way round, it passes on a run of the ECO layout; it was seen to fail on a start that the run did not read, and on an ECO run without ``CURRENT_START_DEF`` (two DEF inputs). The power it reports is the sum of the sign-off's instance power table (``power/instances.tsv``), which the analysis was fed with, because a run with ``--only ir`` lists no power check in ``report.json``.

The current files hold no widths. The layout tool writes the VDD and VSS shapes of ``CHECK_ODB`` to ``current/shapes.csv``: the special wires, every via array with its cut count and enclosures, and the supply pins of every cell and SRAM. The check places each resistor on these shapes:

- A wire piece is divided by the width across the current of the widest shape that holds both its ends. For a diagonal piece that is the shorter side of the shape.
- The analysis also joins a rail node to a node of a cell supply pin that overlaps the rail. We take such a hop at the narrower of the two shapes, which overstates its density.
- A via resistor belongs to the nearest array of its cut layer, measured from either end, within 5 um. The currents of one array are summed and divided by its cut count.

The worst piece and via of each layer are compared with the limits that the power grid stage writes to ``grade_current_limits.csv``. These are 80% of the technology LEF's DC average current density, which we take as the 125 C value.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layers
     - LEF
     - Limit
     - Unit
   * - Metal1
     - 1
     - 0.8
     - mA/um of width
   * - Metal2 to Metal5
     - 2
     - 1.6
     - mA/um of width
   * - Via1 to Via4
     - 0.4
     - 0.32
     - mA per cut
   * - TopVia1
     - 1.4
     - 1.12
     - mA per cut
   * - TopMetal1
     - 15
     - 12
     - mA/um of width
   * - TopVia2
     - 10
     - 8
     - mA per cut
   * - TopMetal2
     - 16
     - 12.8
     - mA/um of width

A layer over its limit fails the check. So do a resistor that lies on no shape, a via resistor with no array in reach, a layer that holds grid wires or pins but no resistor, a missing file, a line that cannot be parsed, a layer missing from the limits and a time-out. Metal2 and Metal3 hold no wire of the grid, only the pads of the via stacks from Metal1 to Metal4, so the analysis puts no resistor on them and the report lists them as via pads only.

The TopMetal2 straps hold the sources, so they carry no current in this model. How the parent design feeds them is left to the parent's own grid analysis.

The table gives the worst piece or via of each layer on flow run 6, from the ir output of whole sign-off run 3 (150.4 mW). Use is the share of the limit above. The check's own ``current-ir`` step on the same layout wrote current files that are identical, byte for byte, to those of whole sign-off run 3, and the check gave the same table from them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 18 12 24

   * - Layer
     - VDD worst
     - Use
     - VSS worst
     - Use
     - Size at the worst
   * - Metal1
     - 0.155
     - 19.4%
     - 0.200
     - 25.0%
     - 0.26 um (cell pin)
   * - Via1 to Via4
     - 0.0062
     - 1.9%
     - 0.0062
     - 1.9%
     - 10 cuts
   * - Metal4
     - 0.020
     - 1.2%
     - 0.025
     - 1.6%
     - 2.81 um (SRAM pin)
   * - Metal5
     - 0.036
     - 2.3%
     - 0.028
     - 1.8%
     - 2.00 um
   * - TopVia1
     - 0.021
     - 1.9%
     - 0.017
     - 1.5%
     - 4 cuts
   * - TopMetal1
     - 0.064
     - 0.5%
     - 0.061
     - 0.5%
     - 4.00 um
   * - TopVia2
     - 0.046
     - 0.6%
     - 0.042
     - 0.5%
     - 10 cuts
   * - TopMetal2
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
     - 10.00 um

Densities are in mA/um for wires and mA per cut for vias. Both Metal1 worsts are diagonal resistors inside a cell's supply pin, taken at the pin's 0.26 um side. The worst straight piece of a 0.44 um rail carries 0.128 mA/um on VDD and 0.131 mA/um on VSS. Every via resistor on that output lies within 3.00 um of its array.

TopMetal2 spacing
-----------------

The PDK's rule TM2.bR asks for 5.0 um of space where a TopMetal2 line wider than 5.0 um runs beside another TopMetal2 shape for more than 50.0 um. The PDK's DRC deck counts it among its recommended rules, which a DRC run can leave out. The check reads the merged GDS with KLayout and takes the layer (``TopMetal2.drawing``, 134/0) from the PDK's layer properties and the three values from its rule-deck settings. An opening by half the width keeps the lines wider than 5.0 um. A separation check between all TopMetal2 and those wide lines then reports every pair closer than 5.0 um whose projection is over 50.0 um, with its box in microns. Shielding is off, because every wide line is also in the first input and would otherwise hide its own neighbours. The power grid places its 10 um straps 10 um apart.

Results on flow run 6
---------------------

Each target was run on the final layout of flow run 6, the layout of whole sign-off run 2. The two modes gave the same clock figures at every corner. On R1, an earlier layout, the four checks also passed (insertion 2.381 ns, skew 0.392 ns).

.. list-table::
   :header-rows: 1
   :widths: 14 10 62 14

   * - Target
     - Result
     - Figures
     - Time
   * - check-clocks
     - pass
     - Insertion 2.550 ns at the slow corner, 1.697 and 1.206 ns at the typical and fast corners. Skew 0.448, 0.333 and 0.273 ns. Worst slew 0.234, 0.212 and 0.200 ns over 40,254 pins. 34 pins over 0.2 ns at the slow corner
     - 15 s
   * - check-trunks
     - pass
     - 3,613 nets, 253,367 um of wire, 3.4% of it on Metal1 to Metal3. Longest lower piece 2.16 um, worst share 7.7%. 7,384 narrow pieces next to vias or pins, the longest 1.47 um
     - 1 s
   * - check-current
     - pass
     - Workload power 150.4 mW, from the ir output of whole sign-off run 3. Highest use 25.0% (VSS Metal1, 0.200 of 0.8 mA/um) and 19.4% on VDD (Metal1, 0.155 mA/um). Every other layer at most 2.3%
     - 31 s, after 22 to 29 min for ``current-ir``
   * - check-tm2
     - pass
     - 36 TopMetal2 polygons, all wider than 5 um. Closest wide parallel run 10.000 um over 3,561.6 um
     - 7 s

Self-test
---------

``make layout-checks-selftest`` makes a bad copy of each input from the real one under ``checks/selftest/bad/``, runs each check on it and passes only if the check fails with the expected message. It also runs each check on a missing input and the trunk check on a cut-off database. ``make current-selftest`` does the same for the current check from the IR output folder in ``CURRENT_IR``, and adds a cut-off line, limits without TopMetal2 and a 1 s time-out. ``make signoff`` runs it after ``check-current`` on the whole run's folder; ``make ci`` runs neither. On flow run 6, with the output of the check's own ``current-ir`` step, every bad input failed as expected (95 s).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Bad input
     - Expected message
   * - clocks
     - ``scripts/bad_clocks.tcl`` puts ``sg13g2_buf_1`` in place of the ``clk_core`` root buffer (``sg13g2_buf_8``). Its nets keep their names, so the SPEF still fits. On R1 this gave 2.205 ns of slew, 4.189 ns of insertion and 1.948 ns of skew at the slow corner
     - ``FAIL slew slow_1p08V_125C func``
   * - trunks
     - ``scripts/bad_trunks.tcl`` drops the rule from ``clk_cfg``, adds a 20 um Metal2 run, a 12 um default-width Metal5 run and a 2 um one 40 um away to ``clknet_0_clk_core``, and thirty 2.5 um Metal3 stubs to ``clk_core`` (12.3% of its wire)
     - ``no trunk rule``, ``12.00 um of Metal5 at 0.200 um wide``, ``away from vias``, ``20.00 um segment``, ``% of the wire on Metal1 to Metal3``
   * - current
     - ``scripts/bad_current.py`` copies the ir output and sets the first straight Metal1 piece of VDD to 10 mA, which is over the limit on any rail narrower than 12.5 um. On flow run 6 that piece, (20.2950, 1716.1200) to (20.5550, 1716.1200), reached 11.05 mA/um, and the self-test also checks that the failure names it. A second copy cuts the first line of ``VDD.current.csv`` short
     - ``FAIL current VDD Metal1``, ``VDD over the limit in 1 wire pieces and 0 vias``, ``cannot read line 2 of``, ``has no limit for TopMetal2``
   * - tm2
     - ``scripts/bad_tm2.py`` adds a 100 x 6 um TopMetal2 line 3 um above the northernmost strap (VDD on R1)
     - ``FAIL tm2: space 3.000 um over 100.00 um``

Bank reads
----------

At the fast grade's clock the 256x32 bank's derated read leaves about 0.57 ns of the cycle, so each bank's clock pin must see the edge before its read register does, less the derate on the branches that they do not share (design review finding F4). ``make bank-reads`` (``scripts/check_bank_reads.tcl``) reads the routed layout with the flow's extraction and the level's functional constraints at the slow corner alone. For each bank it reports the worst path from the macro's outputs into its read register (``bank_rdata``) in full, with the clock paths expanded, and takes the bank's clock arrival with the late derate, the register's with the early derate and the reconvergence credit of their shared branch. The lead is the register's arrival plus the credit less the bank's. A bank passes when the lead and the read's setup slack are both zero or more. The check fails on a bank without its clock pin, 32 outputs and 32 read registers, on an unparsed report, and on parasitics that leave a driver out. ``make bank-reads-selftest`` adds 0.5 ns to the wire of bank 0's clock pin, where the check must fail lane 0, and gives a missing parasitics file, where it must stop with a message.

Pin order
---------

Every level keeps its released pins. ``make pin-order`` (``scripts/pin_order.py``) reads the pins of the level's routed DEF, leaves the supply pins out, puts each signal pin on its nearest die edge and sorts each edge from west to east or from south to north. It compares them with the level's list: ``flow/ssbv_pins.txt`` for the block (written from flow run F12), ``derivative/lanes3_pins.txt`` for the derivative (from L1) and ``derivative/fast_pins.txt`` for the fast grade (from A6). An edge passes when its pins and their order equal the list's, and every pin must then stand on the layer and at the box that the list gives, to the DEF's unit. For the fast grade the check also compares the list's order alone with the block's routed DEF (``build/ssbv/6_final.def``), so that the list is still in release 1.0's order. A missing file, a DEF without a die area, unit or PINS section, a pin entry that cannot be parsed, a pin that is not placed upright and an empty list fail the check. ``make pin-order-selftest`` swaps the places of ``fwd_tvalid`` and ``pss_tvalid`` in a copy of the level's DEF (``scripts/bad_pin_order.py``), where the check must fail the east edge. On flow run A5, built before the floorplan took the order from the list, the check failed the west, east and north edges, and a trial layout of the block's mended RTL with the pin placer's own slots failed the west, east and north edges against F12's list (run record R12).

Levels and the floorplan self-test
----------------------------------

Every target runs on the level that make builds, the block by default, the three-lane derivative with ``LEVEL=ssbv_lanes3`` and the fast grade with ``LEVEL=ssbv_fast``, each of which reads its own build folder and writes its reports there. The clock, cross-clock hold, bank-read and routed-layout checks read the level's own constraints (``constraints/fast`` for the fast grade). ``make cross-hold`` runs the cross-clock hold check of the ECO (``scripts/check_cross_hold.tcl``) on any level, on the fast corner's hand-off parasitics, and ``make cross-hold-selftest`` fails it with a 0.5 ns allowance and without parasitics. The floorplan check (``scripts/check_floorplan.tcl``) takes the outline bound from the level's locked limits (the maximum of its ``die_area_um2`` goal), the ring's fit from the level's plan file and the macro count from LANES + 5, and the routed-layout check (``scripts/check_route.tcl``) takes the macro count the same way. ``make check-floorplan-selftest`` makes a placed and a routed layout without the last lane's bank and a placed layout with the core cut to 1,000 um (``scripts/bad_floorplan.tcl``), and a copy of the limits file with a bound of 1,000,000 um2. It passes only if the floorplan check then misses ``macro_count``, ``ring_fit`` and ``outline_area`` and the routed-layout check misses ``macros``. It passed on the block's F12 and on the derivative's L1 (run record R10).

Limits of the checks
--------------------

- The currents come from one workload run (``test=workload``, seed 1) at the typical corner, and are its average over the run. Peak and RMS currents are not checked, and neither is the power at the slow corner.
- The power is the typical corner's (25 C), while the limits stand for 125 C. The LEF gives one limit a layer with no temperature, and the specification takes it as the 125 C value.
- The widths come from our own placing of the sign-off's resistors on the layout's shapes, not from the analysis itself. A hop between a rail and a cell pin is taken at the narrower shape.
- The TopMetal2 straps are taken as fed along their whole length, so their own current is not checked.
- Insertion delay and skew are late arrivals with the grade's derate at every corner, as the flow's clock report has them. Early arrivals are not reported.
- The trunk bounds of 3.0 um, 10% and 10 um near pins are this check's own, set from the routed layouts with some margin, and not the specification's.
- The current per cut assumes that a via array shares its current evenly.
