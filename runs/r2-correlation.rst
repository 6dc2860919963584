R2: the flow's timing brought to the sign-off extraction
========================================================

Whole sign-off run 1 found hold misses of up to -0.156 ns at the fast corner, all on paths from the register side into the core (``u_regs.read_address[3]`` to ``u_regs.stat_addr[1]``), where the flow had read +0.074 ns. Loading the sign-off's own SPEF into the flow's timer on the same layout gave -0.158 ns, so the difference lay in the parasitics, not in the timer or the constraints. The ``clk_core`` trunk net ``clknet_2_2__f_clk_core`` had 515 ohm in the flow's SPEF and 1,869 ohm in the sign-off's. The platform's RC file writes 0.002 ohm into the database as the resistance of every via cut, against the 20 ohm that the technology LEF gives for Via1 to Via4, and extraction reads the database. With the LEF's values the flow read 1,451 ohm on that net and -0.106 ns on that path. The remaining gap sits in long trunk segments, so the flow keeps 0.1 ns of hold margin.

The core tree is built from large buffers on long wires, whose delay falls less from the slow corner to the fast one than the chain of small buffers that brings the ``clk_cfg`` tree to the same mean latency. At the fast corner ``clk_cfg`` therefore arrives about 0.5 ns before ``clk_core``, and the register-to-core paths need hold buffers there. That is now visible to the flow and repaired.

Three more causes showed in ``--only`` runs of the sign-off between flow runs:

- The scan enable was held at 0 by the functional SDC in the flow, so its tree got no slew repair after placement (2.45 ns on ``u_peak`` scan enables in run 1). The flow now reads ``ssbv_flow.sdc``, the functional SDC with ``scan_en`` free and hold timed from the reset ports, which also repairs the shift-mode reset paths (-0.044 ns in run 1).
- Synthesis leaves one tie-high cell for 24,368 pins (flop reset pins without a reset, SRAM bit masks). The timer takes tie nets as constants and checks no slew on them, so repair had buffered them blindly (1.62 ns on flop reset pins, 1.42 ns on an SRAM's ``A_BM[15]``). Each tied pin now gets its own tie cell before the timed placement.
- A 300 um net in ``u_peak`` driven by a repair inverter read 1.017 ns in the sign-off and 0.90 ns in the flow, and routed-timing repair acts only on a broken limit. The flow now builds data slew to 0.8 ns.

The post-layout trunk check found four trunk nets with default-width runs after routed-timing repair (58 um of Metal4 on ``clknet_leaf_109_clk_core``), so the route stage now routes every trunk with a narrow run over 3 um again on its own. On flow run 4 one net was routed again and the check passed. On flow run 4 the global router still overflowed by one track in 8 gcells at the macro edges inside the gaps between banks, which carry every north-south net across the bank rows. Metal2 now keeps its whole capacity there, which left one gcell over on Metal3 in the north-west (flow run 5), and Metal3 now holds back a tenth instead of 0.15, which leaves one gcell one track over at the east end of the north bank row (flow run 6). Flow run 7 held back 5% of Metal3, and the one gcell over moved to the window region at (590, 1728) um instead of going away, while the worst register clock slew in the flow rose from 0.202 to 0.239 ns, so the settings of flow run 6 were kept. The router reports that gcell with 13 of 30 tracks used, so the overflow lies on one of its edges. Flow run 6 was signed off whole (R3).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Sign-off figure
     - Run 1 (flow run 1)
     - Flow run 2
     - Flow run 3
     - Flow run 4
   * - Setup slack, slow
     - +0.057 ns
     - +0.311 ns
     - +0.241 ns
     - +0.246 ns
   * - Hold slack, all corners and modes
     - -0.156 ns
     - +0.050 ns
     - +0.050 ns
     - +0.045 ns
   * - Pins over the slew limit
     - 311
     - 138
     - 2
     - 0
   * - structure, crossings
     - fail, fail
     - fail, fail
     - pass, fail
     - pass, pass
   * - clocks
     - pass
     - not run
     - not run
     - pass

Flow runs 2 to 4 took 4 to 6 minutes each from synthesis to GDS on 8 threads. The sign-off figures above come from ``signoff run --only slack,electrical,structure,crossings`` (and ``clocks`` on run 4), each on its own output folder. The other sign-off checks were not run on flow runs 2 to 4.

.. code-block:: text

   flow run 4, sign-off --only
   PASS  structure    7 of 7 items passed, 50 s
   PASS  crossings    4 of 4 items passed, 94 s
   PASS  slack        30 of 30 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 871 s
   figures: period_ns=7.692 setup_slack_ns=0.24618 hold_slack_ns=0.045396
   electrical   19 of 20 items passed (the one left: the pending row, now removed)
