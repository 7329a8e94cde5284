# ==============================================================================
# config_1100.mk    Layout flow settings of the 1.1 GHz speed grade
# ==============================================================================

# The 1.1 GHz grade is laid out from the settings of the 1.0 GHz grade, with
# the same outline, regions, macro places and pins. Only the settings below
# differ, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
