# Slice third ECO pass settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco_balance.mk

# The third pass mends only what still fails on the routed slice: a hold
# miss below zero and a register outside the port skew limit itself. A
# slice that passes goes through unchanged. B9h east's second-pass route
# moved the clock of two return-buffer entries and left them 5.8 and 2.7 ps
# short of hold at FF, while north kept +1.1 ps.
export SLICE_ECO_HOLD_MARGIN = 0
export SLICE_ECO_SKEW_GUARD = 0
