# Sedge-SLX layout settings for the speed grade, on top of the base's

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Repair
# The grade's constraints carry 10 ps of hold uncertainty already, so the
# margin on top of it is the base's total of 15 ps.
export HOLD_SLACK_MARGIN = 5

# The slew margins are percentages of the data-net limit, which the grade's
# constraints already set to 120 ps. The base's aims of 120 ps before routing
# and 112 ps after it are 0% and 6.7% of that limit (120 ps less 6.7% is
# 112.0 ps).
export SLEW_MARGIN = 0
export SLX_ROUTE_SLEW_MARGIN = 6.7
