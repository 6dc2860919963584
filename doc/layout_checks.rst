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
     - ``scripts/check_current.tcl``
     - Database, parasitics, slow Liberty, current limits
     - ``current/current.rpt``, ``current.log``
   * - ``check-tm2``
     - ``scripts/check_tm2.py``
     - Merged GDS, the PDK's KLayout layer and rule files
     - ``tm2.rpt``, ``tm2.log``

``make layout-checks`` runs all four. The inputs are make variables, so the checks can run on a copy of a layout while ``build/`` is being rebuilt, for example ``make check-trunks CHECK_ODB=/tmp/copy/6_final.odb LAYOUT_CHECKS=/tmp/copy/checks``.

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
     - clocks, current
   * - ``CHECK_GDS``
     - ``$(BUILD)/6_final.gds``
     - tm2
   * - ``CURRENT_LIMITS``
     - ``$(BUILD)/grade_current_limits.csv``
     - current
   * - ``LAYOUT_CHECKS``
     - ``$(BUILD)/checks``
     - all, for reports
   * - ``CHECK_TIMEOUT``
     - 1200 s for each layout session
     - all

None of the checks reads the final DEF or the routed netlist. Every layout session runs on 4 threads.

Clock tree
----------

The clock check loads one corner in each session, because several corners in one session mix their latencies. It runs six sessions, two at a time: the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (the SRAM views of the fast corner are at -55 C), each with the ``func`` and ``shift`` constraints. The constraints are read after the tree is marked as built, so that the port delays follow the mean clock arrival, and every clock is propagated. All corners read the same SPEF, because the PDK's extraction rules hold one model. A driver without parasitics fails the session.

It measures three things:

- Insertion delay: the late arrival, with the grade's 1.11 derate, at every register clock pin of each clock and at the ``A_CLK`` pin of each SRAM, given as minimum, mean and maximum.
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

The current check runs at the slow corner (1.08 V, 125 C) with the functional constraints and the extracted parasitics. No workload activity is read. Every input toggles in 10% of the clock cycles (``CURRENT_ACTIVITY``) at a duty of 0.5 and the timer spreads that through the logic, while the clocks toggle at their own rate. This gives 291.0 mW on the R1 layout. The specification gives no power figure to compare with, so the report states the power it used.

The layout tool's power grid analysis solves VDD and VSS with the electromigration output on. Each net is fed along every pin on the supply layer that the sign-off limits file names (TopMetal2), with one source per pin width. The check then takes the current of every resistor of the grid. The current of a wire piece is divided by the width, across the current, of the widest grid shape that holds both its ends, whether strap, rail, via enclosure or SRAM pin. The resistors inside one via array are summed and divided by its cut count. The worst piece and via of each layer are compared with the limits that the power grid stage writes to ``grade_current_limits.csv``: 80% of the technology LEF's DC average current density, taken as the 125 C value. A layer over its limit fails, and so do a layer without resistors and a resistor that matches no shape.

The TopMetal2 straps hold the sources, so they carry no current in this model. How the parent design feeds them is left to the parent's own grid analysis.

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
     - 295.0 mW. Highest use 62.7% (VDD Metal1, 0.502 of 0.8 mA/um); VSS at most 44.9% (Metal5, 0.719 of 1.6 mA/um)
     - 7 s
   * - check-tm2
     - pass
     - 36 TopMetal2 polygons, all wider than 5 um. Closest wide parallel run 10.000 um over 3,561.6 um
     - 7 s

Self-test
---------

``make layout-checks-selftest`` makes a bad copy of each input from the real one under ``checks/selftest/bad/``, runs each check on it and passes only if the check fails with the expected message. It also runs each check on a missing input, the trunk check on a cut-off database, and the current check with a 1 s time-out. On flow run 6 every bad input failed as expected (54 s).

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
     - ``scripts/bad_current.tcl`` removes the TopVia2 arrays of VDD (792 of 810) except those on the TopMetal1 strap nearest the die centre. On R1 Metal1 reached 1.737 mA/um, Metal5 5.155 mA/um and TopVia1 2.806 mA/cut
     - ``FAIL current VDD Metal1``, ``FAIL current VDD TopVia1``
   * - tm2
     - ``scripts/bad_tm2.py`` adds a 100 x 6 um TopMetal2 line 3 um above the northernmost strap (VDD on R1)
     - ``FAIL tm2: space 3.000 um over 100.00 um``

Limits of the checks
--------------------

- The current densities rest on the timer's propagated input activity, not on a workload. The testbench's workload was not replayed on the netlist.
- The TopMetal2 straps are taken as fed along their whole length, so their own current is not checked.
- Insertion delay and skew are late arrivals with the grade's derate at every corner, as the flow's clock report has them. Early arrivals are not reported.
- The trunk bounds of 3.0 um, 10% and 10 um near pins are this check's own, set from the routed layouts with some margin, and not the specification's.
- The current per cut assumes that a via array shares its current evenly.
