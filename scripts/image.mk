# ============================================================================
# image.mk
# Pictures of a routed layout folder
# ============================================================================

BUILD      ?= build
FLOW_DIR   ?= flow
FLOW_VIEWS ?= $(BUILD)/flow/views
OPENROAD   ?= openroad
MAGICK     ?= magick

IMAGE_LAYOUT  ?=
README_IMAGE  := doc/images/final.png
README_LAYOUT ?= $(ECO3_FLOW)
README_COLORS ?= 256

# Cells are drawn only where a row (2.72 um) spans at least one pixel
LAYOUT_IMAGE_RESOLUTION ?= 2.5

.PHONY: layout-image readme-image

# ----------------------------------------------------------------------------
# Any layout folder
# ----------------------------------------------------------------------------

# The layout is drawn as it stands and is never rebuilt from here
layout-image:
	@test -n "$(IMAGE_LAYOUT)" || { echo "layout-image: IMAGE_LAYOUT is not set"; exit 1; }
	@test -f $(IMAGE_LAYOUT)/final.def || { echo "layout-image: no $(IMAGE_LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(IMAGE_LAYOUT)/logs
	@rm -f $(IMAGE_LAYOUT)/final.png
	@FLOW_BUILD=$(IMAGE_LAYOUT) FLOW_VIEWS=$(FLOW_VIEWS) IMAGE_STAGE=final IMAGE_RESOLUTION=$(LAYOUT_IMAGE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(FLOW_DIR)/image.tcl \
	  > $(IMAGE_LAYOUT)/logs/image_final.log 2>&1 || { tail -20 $(IMAGE_LAYOUT)/logs/image_final.log; exit 1; }
	@test -s $(IMAGE_LAYOUT)/final.png || { echo "layout-image: no picture written"; exit 1; }
	@grep '^image:' $(IMAGE_LAYOUT)/logs/image_final.log

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------

# The viewer writes 32-bit color. A palette of 256 colors keeps the
# README's copy to a few hundred kB, and without the date chunks it is
# drawn again to the byte.
readme-image:
	@$(MAKE) --no-print-directory layout-image IMAGE_LAYOUT=$(README_LAYOUT)
	$(MAGICK) $(README_LAYOUT)/final.png +dither -colors $(README_COLORS) -strip PNG8:$(README_IMAGE)
	@ls -l $(README_IMAGE)
