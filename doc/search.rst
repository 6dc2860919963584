PSS search path as built
========================

The search path runs from the observation port to the PSS reports and the trigger queue. ``ssbv_ingress`` takes the samples, ``u_hb1`` and ``u_hb2`` (``ssbv_halfband``) decimate them by four, ``ssbv_window`` keeps the last 128 window samples and broadcasts them a word at a time, every lane (``ssbv_lane``) correlates them with the two references of its step, and ``ssbv_peak`` picks the best hypothesis of each window and keeps the span. ``ssbv_capture`` keeps the HB1 output for the decode chain. The arithmetic is the one of the specification (PSS search) and is not repeated here. This document gives the cycle timing, the schedule and the state that a testbench needs beyond it.

Cycles are counted at ``clk_core``. "In cycle *c*" means that a register output holds the value from the rising edge that starts cycle *c*. All figures below were measured by simulation of the search path alone (ingress to the east register, Verilator 5.046, and a four-state run in the simulator of the flow), at LANES = 3, 4, 5, 7, 9 and 12, against a reference written from the specification.

Additions to the unit buses
---------------------------

The unit buses (Unit interfaces) hold, with these additions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Use
   * - ``ssbv_window`` input ``step[1:0]``
     - Search step. The window latches it when a window job starts, so that every lane and the peak tracker see one step for the whole window
   * - ``ssbv_window`` output ``bc_step[1:0]``
     - Part of the broadcast, with the control. The lane takes its bank slot and its activity for the window from it
   * - ``ssbv_window`` output ``win_step[1:0]``
     - Step of the finished window, valid with ``win_done``. It feeds the ``step`` input of ``ssbv_peak``
   * - ``ssbv_lane`` parameter ``LANES``
     - Lane count, for the lane's activity in each step
   * - ``ssbv_broadcast_stage``
     - One register stage of the broadcast (control, ``bc_step`` and samples, ``in_`` to ``out_``). A row of lanes takes the window's outputs for its first two lanes and one more stage ahead of every second lane after that, so lane *p* of a row (from 0 at the west end) sits behind floor(*p* / 2) stages
   * - ``ssbv_east_register``
     - Stream output register at the east pins (``WIDTH``, ``in_valid``, ``in_data``, ``out_valid``, ``out_data``). ``pss_tvalid`` and ``pss_tdata`` leave from one, fed by the peak tracker's registered report
   * - ``ssbv_halfband`` parameters
     - ``PAIRS`` (side taps on each side), ``SHIFT``, ``CENTRE``, ``COEFFS`` and ``SHARED``. The defaults are HB1. ``COEFFS`` is a packed vector of 18-bit signed taps with element *k* at distance *d* = 2 *k* + 1, written from the largest *d* down

HB2 is instantiated as

.. code-block:: systemverilog

   ssbv_halfband #(.PAIRS(3), .SHIFT(9), .CENTRE(256), .COEFFS({18'sd3, -18'sd25, 18'sd150}), .SHARED(1'b0)) u_hb2 (...);

Front end
---------

A sample on ``obs_tdata`` in cycle *t* is on ``fwd_tdata`` in cycle *t* + 3 and, if it is not an overrun, on ``smp_data`` in cycle *t* + 1. The spacing counter restarts at every sample taken at the port, overrun or not, and saturates at 16. It is saturated when the core leaves reset, so the first sample is never an overrun. ``overrun`` pulses in cycle *t* + 1. ``fwd_tdata`` holds the last forwarded sample between samples and is zero after reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Output, for an input in cycle *T*
   * - HB1 (``SHARED`` = 1)
     - ``out_valid`` in cycle *T* + 21 after an odd input. The pre-adder reads pair *d* = 2 *k* + 1 in cycle *T* + 1 + *k*, the product follows a cycle later and the accumulator a cycle after that, and the last accumulation is rounded and saturated straight into the output register
   * - HB2 (``SHARED`` = 0)
     - ``out_valid`` in cycle *T* + 2 after an odd input

Line entries that have not been written since reset count as zero, as the specification requires for inputs before index 0. HB1 reads its pairs from the odd line for 18 cycles after an odd input, so the next odd input must come at least 19 cycles later. The spacing rule gives at least 32, and an assertion in the module checks it.

Window and broadcast
--------------------

Let window sample *n* reach the window with ``hb_valid`` in cycle *A*. Its observation sample, input 4 *n* + 3, was on the port in cycle *A* - 24. The sample is held for two cycles and enters the window at the end of cycle *A* + 2, after the last read of the job before it.

A window job broadcasts 64 words. Words 0 to 30 of rotation 0 and then of rotation 1 (the pre-words) are issued while the window waits for sample *n*, and word 31 of rotation 0 and then of rotation 1 (the final words) follow its arrival. The control of a word leaves the window in cycle *c* and its four samples in cycle *c* + 3, both from registers at the window. Every broadcast stage delays both by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - At the window outputs, for sample *n* arriving in cycle *A*
   * - *A* + 1
     - Word 31, rotation 0 of window *n*, if its pre-words were all issued
   * - *A* + 2
     - Word 31, rotation 1 of window *n* (``bc_last``). The job of window *n* + 1 starts in this cycle if the search runs and *n* is 126 or more, and latches ``step``
   * - *A* + 3
     - Word 0, rotation 0 of window *n* + 1 (``bc_first``)
   * - *A* + 3 to *A* + 33
     - Words 0 to 30, rotation 0
   * - *A* + 34 to *A* + 64
     - Words 0 to 30, rotation 1. The job then waits for sample *n* + 1
   * - *A* + 5
     - Samples of ``bc_last``, and ``win_done`` for window *n* with ``win_index`` = *n*, ``win_energy`` = *E*\ (*n*) and ``win_step``

Samples are at least 64 cycles apart, so the pre-words always end before the next sample arrives, and the lanes issue back to back when the observation samples come every 16 cycles. An assertion checks that no sample arrives during a job.

``window_index`` is all ones after reset and counts the samples that have arrived, so it reads *n* from cycle *A* + 1. ``energy`` is updated in cycles *A* + 1 to *A* + 4 (new I, oldest I, oldest Q, new Q) and holds *E*\ (*n*) from cycle *A* + 5. The oldest sample leaves the sum only once the window holds 128 samples.

Which windows are searched
~~~~~~~~~~~~~~~~~~~~~~~~~~

Window *n* is searched when ``search_run`` is high in every cycle from the start of its job (cycle *A*\ :sub:`n-1` + 2) to its decision in the peak tracker (cycle *A*\ :sub:`n` + 15 + *K*, see below). If ``search_run`` falls in between, the window broadcasts no further words, the lanes clear their pipelines, and the peak tracker drops the window, the open span and the trigger queue. Jobs start only in cycle *A* + 2 of a sample, so after ``search_run`` rises the first window searched is the first one whose job start falls in a cycle with ``search_run`` high. A decision taken in the last cycle with ``search_run`` high still gives its report and its ``windows_searched`` pulse a cycle later.

The step of a window is ``step`` as it is in its job's start cycle. Lanes use ``bc_step`` for the bank slot and for whether they take part, and the peak tracker uses ``win_step`` for the hypothesis numbers and the lanes it waits for.

Lane
----

A lane takes the words of a window from ``bc_first``, if it has a hypothesis in that window's step, to ``bc_last``. For a word whose control reaches the lane in cycle *c*:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - *c* + 1
     - Bank address register holds {``bc_step``, ``bc_rot``, ``bc_word``}, and the bank is read at the end of the cycle
   * - *c* + 3
     - Tap register and the word's samples are both present, and the four complex products are summed into the word register
   * - *c* + 4
     - The word is added into the open segment of its rotation (a segment starts from 512, so bits 25 to 10 are the rounded sum)
   * - *c* + 5
     - A finished segment (word 7, 15, 23 or 31) is stored and queued for the squarer
   * - From *c* + 6
     - One squarer takes I and then Q of each queued segment, and each square is added into the rotation's metric a cycle later

Only the last segments of the two rotations finish back to back, so the queue holds two. For ``bc_last`` in cycle *c*, ``best_valid`` pulses in cycle *c* + 11 with ``best_metric``, ``best_rot`` and ``best_seg``. These hold until the next window's result, which the peak tracker relies on.

The lane is clock gated as a whole. The gate is open in reset, while the search runs and the lane has a hypothesis in ``step``, for a ``bc_first`` whose ``bc_step`` gives it one, and while its pipeline is not empty. The bank and its port run on the free clock. A bank access (``bank_sel`` with ``bank_wr`` or ``bank_rd``) in cycle *b* reaches the macro at the end of cycle *b* + 1, and read data is on ``bank_rdata`` from cycle *b* + 3 until the next read. A bank access wins over a search read in the same cycle. The register file issues bank accesses only while the search is stopped, so the two never meet in normal operation.

Peak tracker
------------

The peak tracker takes up a window at ``win_done``. It latches ``win_index``, ``win_step``, *E* >> 8 and whether *E* >= 4,096, and forms the limit *thr* x (*E* >> 8) four threshold bits a cycle, so ``threshold`` is taken in the ``win_done`` cycle. It then waits until every lane with a hypothesis in the window's step has pulsed ``best_valid``, takes the maximum over those lanes in two cycles (groups of four lanes, then the groups), and decides in the next cycle. With *K* the most broadcast stages in front of a lane that takes part, the last ``best_valid`` comes in cycle *A* + 13 + *K* and the decision in cycle *A* + 15 + *K*. ``span`` is taken in the decision cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - State
     - Held in
     - Meaning
   * - Idle, waiting
     - ``waiting``, ``reported``
     - A window has been taken up and is waiting for its lanes. A new ``win_done`` starts over
   * - Span closed, open
     - ``span_open``, ``span_max``, ``quiet``
     - ``span_max`` is the largest *P* of the open span over all its windows, detecting or not. ``quiet`` counts the windows since the span's last report
   * - Span peak
     - window, hypothesis, segments
     - The last reported window of the open span
   * - Trigger queue
     - two entries
     - ``trig_valid`` shows entry 0, and ``trig_ready`` with it takes it

In the decision cycle a window detects when *E* >= 4,096 and *P* x 2\ :sup:`12` > *thr* x (*E* >> 8). It reports when it detects and either no span is open or *P* > ``span_max``. A report opens a span if none is open, makes the window the span peak and clears ``quiet``. Otherwise, in an open span, ``quiet`` counts up, and when it reaches SPAN the span closes after this window and its peak is pushed into the trigger queue. The closing window belongs to the closing span, so a new span can open from the next window on. A push into a full queue is dropped and pulses ``trig_drop``, unless ``trig_ready`` takes entry 0 in the same cycle.

For example, with SPAN = 2: window 200 detects with *P* = 900 and reports (span opens). Window 201 detects with *P* = 950 and reports. Window 202 does not detect but has *P* = 1,000, so ``span_max`` becomes 1,000 and ``quiet`` is 1. Window 203 detects with *P* = 980, which is not above 1,000, so it does not report and ``quiet`` reaches 2. The span closes after window 203 and window 201 goes to the trigger queue.

The cycle after the decision carries the registered report (``pss_tvalid``, ``pss_tdata``), the ``windows_searched`` pulse with ``correlations`` (twice the lanes that took part) and, for a close, the new ``trig_valid``. The report then passes the east register.

PSS report latency
------------------

The report of window *n* is on ``pss_tvalid`` at the east register 43 cycles after input 4 *n* + 3 was on the port at LANES = 9, where lane 4 sits behind two stages, and 41 cycles at LANES = 3. The measured latency was the same for every report of a run.

=============================================  ======
Step                                           Cycles
=============================================  ======
Port register and spacing check                1
HB1                                            21
HB2                                            2
Window to word 31 of rotation 1                2
Broadcast stages (*K* = 2 at LANES = 9)        2
Lane, from word 31 of rotation 1 to its best   11
Maximum over lanes and decision                2
Report register in the peak tracker            1
East register                                  1
Total                                          43
=============================================  ======

Capture ring
------------

``ssbv_capture`` pairs HB1 outputs into words, the even sample in bits 31:0, and writes a word in the first cycle after the odd sample arrives in which ``rd_en`` is low and no read was issued in the cycle before, so that a macro is never accessed between a read and its capture. An assertion checks that a word is never completed while the one before is still waiting. ``sample_count`` rises by two in the cycle after that write, so every sample below it can be read. A read with ``rd_en`` in cycle *r* reaches the macro at the end of that cycle, and the macro's output passes a four-way select to ``rd_data`` with ``rd_valid`` in cycle *r* + 2. The user takes it there, so the macro output has the two cycles of the multicycle path in the constraints. ``rd_en`` must not be high in two consecutive cycles, and a ring macro takes no access at all in the cycle after a read, which assertions in the unit and in each ring macro's wrapper check.
