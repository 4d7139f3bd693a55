# Four-channel derivative miastko_llrf_4ch: the settings that differ from release 1.2's (flow/config.mk reads this
# file last where DESIGN is miastko_llrf_4ch). Every result goes under build/4ch.
NUM_CHANNELS = 4
BUILD = build/4ch
DESIGN_FILE = designs/miastko_llrf_4ch.json
TOP_PREFIX = u_llrf.

# The outline is derived again from the netlist at 52% starting utilization and 5:1, until the derivative's freeze
# holds it.
CORE_WIDTH_UM =
CORE_HEIGHT_UM =

# the phase-bus root's fence in the middle of the centre slice, width and height (specification, section Four-channel
# derivative): about 145 flip-flops at some 40% of the fence's rows
PHASE_BUS_HOLD_UM = 200 120

# own checks: the lockstep simulation against release 1.1's RTL belongs to release 1.2's level
LOCKSTEP_CHECK =

# the derivative's own pin order for the chip
PIN_ORDER = flow/pin_order_4ch.csv

# back-end thread count, pinned so that runs repeat
LEVEL_BACK_END_THREADS = 8
LAYOUT_PICTURE = runs/layout_4ch.png
