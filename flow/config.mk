# Flow settings of ALOFI-RXEQ (read by the Makefile; each is part of the stage stamps).
PERIOD_PS        ?= 853.333
# Vt flavours for logic in synthesis (flops and clock cells are LVT)
LOGIC_VT         ?= L SL
# tile: core utilization at the floorplan
TILE_UTIL        ?= 0.58
TILE_DENSITY     ?= 0.68
# top floorplan (um): west end, channel between tile columns, east margin, spine, north/south bands
TOP_WEST         ?= 30
TOP_CHANNEL      ?= 8
TOP_EAST         ?= 5
# The spine's horizontal tracks set its width. At 28 um the second global route of commit
# 2fd799c put 564 nets across x = 290 um on the spine's M4 (96% of its tracks) and 385 on its M6
# (88%), over the LMS adders and the configuration bank, where the detailed router stalled at
# hundreds of violations. At 36 um and a placement density of 0.40 the busiest cut reads 78% and
# 81% (flow/guide_cut.tcl, runs/clean_signoff.rst).
TOP_SPINE        ?= 36
TOP_BAND         ?= 6
TOP_HALO         ?= 1.08
# On the 28 um spine 0.45 cost 35 ps of setup at placement (runs/top_spine.rst) and 0.40 cost
# 42 ps; on the 36 um spine 0.40 reads -2.0 ps there and spreads the centre's logic
TOP_DENSITY      ?= 0.40
# sites kept free on each side of the top's cells at legalization
TOP_PADDING      ?= 1
# and on each side of the cells of the configuration bank (APB, configuration, preset and
# snapshot registers, broadcast): on the routed top of commit 1ad6af2 all 504 violations of the
# detailed route lay over that bank, 3,353 cells in 45 x 18 um of the spine (runs/clean_signoff.rst)
TOP_BANK_PADDING ?= 3
# setup repair after placement (0: repair_design only)
PLACE_REPAIR_TIMING ?= 0
# corners of the tile's timing model
TILE_MODEL_CORNERS ?= SS TT FF
