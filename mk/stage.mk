# Stage stamps by content
#   include mk/stage.mk
#   PLACE_INPUTS := build/flow/floorplan.def flow/place.tcl
#   $(eval $(call content_stamp,build/flow/place.stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS)))
#   build/flow/place.def: build/flow/place.stamp
#   	recipe that reads $(PLACE_INPUTS)

ifndef STAGE_MK
STAGE_MK := 1

CONTENT_STAMP := scripts/content_stamp.sh

# Run the stamp's recipe on every call; the stamp file itself only changes with the content.
# Inputs stay prerequisites, so that an input made by an earlier stage is made first.
define content_stamp
$(1): $(2) $(CONTENT_STAMP) content-stamp-always
	@$(CONTENT_STAMP) $(1) --text "$(strip $(3))" $(2) $(CONTENT_STAMP)
endef

.PHONY: content-stamp-always
content-stamp-always: ;

endif
