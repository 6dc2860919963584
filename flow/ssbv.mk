# The block (make, LEVEL=ssbv). A new layout of release 1.0 keeps the die and
# the pins of its routed layout F12: the list gives each signal pin's layer and
# box (scripts/pin_order.py write --positions).
export RELEASED_DIE := 3603.84 1806.84
export PIN_ORDER := flow/ssbv_pins.txt

# The ECO needs a clock tree of buffers only (flow/cts.tcl)
export CTS_NO_INVERTERS := 1

# The tree builder drove four buf_16 over 2.4 mm from the clk_core root on the
# mended RTL's first layout, with 0.470 ns of slew at the far one. At 200 um
# the tree took 28 levels and 6 ns of insertion delay.
export CTS_BUFFER_DISTANCE := 800
