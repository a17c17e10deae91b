# ------------------------------------------------------------------
# floorplan_bad_settings.mk : partition settings that break the plan
# ------------------------------------------------------------------

MACRO_HALO        := 30
MAX_ROUTING_LAYER := TopMetal1
