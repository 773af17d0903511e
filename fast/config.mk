# Sedge-SLX layout settings for the speed grade, on top of the base's

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Repair
# The grade's constraints carry 10 ps of hold uncertainty already, so the
# margin on top of it is the base's total of 15 ps.
export HOLD_SLACK_MARGIN = 5
