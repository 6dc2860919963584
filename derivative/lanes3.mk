# Three-lane derivative (make LEVEL=ssbv_lanes3). A new layout keeps the die
# and the pins of release 1.2's routed layout L1: the list gives each signal
# pin's layer and box (scripts/pin_order.py write --positions).
export RELEASED_DIE := 3080.64 1546.02
export PIN_ORDER := derivative/lanes3_pins.txt

# A clock tree of buffers only, as the block's
export CTS_NO_INVERTERS := 1
