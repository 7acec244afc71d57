# ==============================================================================
# pictures.mk
# Pictures of the routed layout and its congestion
# ==============================================================================

PICTURE_SOURCE  ?= $(LAYOUT_DIR)
ROUTED_DEF      ?= $(PICTURE_SOURCE)/eco_final.def
GRT_ODB         ?= $(PICTURE_SOURCE)/results/5_1_grt.odb
GRT_DEF         ?= $(PICTURE_SOURCE)/results/5_1_grt.def
PICTURE_WIDTH   ?= 1300
PICTURE_THREADS ?= 2
PICTURE_PARTS   := $(LAYOUT_DIR)/picture_parts
MAGICK          ?= magick

PICTURE_ENV = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-layout \
  FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) WIDTH=$(PICTURE_WIDTH)

.PHONY: picture-routed picture-congestion

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

picture-routed: $(LAYOUT_DIR)/aswan_cqc_routed.png

# The blockages are drawn into an image of their own and laid over the wiring.
# The colours are then cut to a palette of 256, which keeps the file under
# 1 MB at this width.
$(LAYOUT_DIR)/aswan_cqc_routed.png: $(ROUTED_DEF) flow/picture_routed.tcl flow/settings.tcl
	@mkdir -p $(PICTURE_PARTS) $(LAYOUT_LOGS) /tmp/runtime-layout && chmod 700 /tmp/runtime-layout
	rm -f $(PICTURE_PARTS)/routed_wiring.png $(PICTURE_PARTS)/routed_blockages.png
	$(PICTURE_ENV) DEF=$(abspath $(ROUTED_DEF)) \
	  IMAGE=$(abspath $(PICTURE_PARTS))/routed_wiring.png \
	  BLOCKAGE_IMAGE=$(abspath $(PICTURE_PARTS))/routed_blockages.png \
	  $(OPENROAD) -threads $(PICTURE_THREADS) -no_init -no_splash -exit flow/picture_routed.tcl \
	  > $(LAYOUT_LOGS)/picture_routed.log 2>&1
	$(MAGICK) $(PICTURE_PARTS)/routed_wiring.png $(PICTURE_PARTS)/routed_blockages.png \
	  -compose lighten -composite +dither -colors 256 PNG8:$@

# ------------------------------------------------------------------------------
# Global route congestion
# ------------------------------------------------------------------------------

picture-congestion: $(LAYOUT_DIR)/aswan_cqc_congestion.png

# The router's database is read by the router alone, which writes the gcell
# capacity and usage as text for the picture.
$(PICTURE_PARTS)/grt_congestion.txt: $(GRT_ODB) flow/congestion_grid.tcl
	@mkdir -p $(PICTURE_PARTS) $(LAYOUT_LOGS)
	GRT_ODB=$(abspath $(GRT_ODB)) GRID_FILE=$(abspath $@) \
	  $(PNR) -threads $(PICTURE_THREADS) -exit flow/congestion_grid.tcl \
	  > $(LAYOUT_LOGS)/congestion_grid.log 2>&1

$(LAYOUT_DIR)/aswan_cqc_congestion.png: $(PICTURE_PARTS)/grt_congestion.txt $(GRT_DEF) \
    flow/picture_congestion.tcl flow/settings.tcl
	@mkdir -p /tmp/runtime-layout && chmod 700 /tmp/runtime-layout
	rm -f $(PICTURE_PARTS)/congestion.png $(PICTURE_PARTS)/congestion_map.csv
	$(PICTURE_ENV) DEF=$(abspath $(GRT_DEF)) GRID_FILE=$(abspath $<) \
	  IMAGE=$(abspath $(PICTURE_PARTS))/congestion.png MAP_FILE=$(abspath $(PICTURE_PARTS))/congestion_map.csv \
	  $(OPENROAD) -threads $(PICTURE_THREADS) -no_init -no_splash -exit flow/picture_congestion.tcl \
	  > $(LAYOUT_LOGS)/picture_congestion.log 2>&1
	$(MAGICK) $(PICTURE_PARTS)/congestion.png +dither -colors 256 PNG8:$@
