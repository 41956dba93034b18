RECORD_BUILD ?= $(BUILD)/record
RECORD_PART_DEF ?= $(BUILD)/part/final.def
RECORD_TOP_DEF ?= $(BUILD)/top/final.def
RECORD_ABSTRACT ?= $(BUILD)/part/tle_part.lef
RECORD_SCRIPT := $(ROOT)/scripts/floorplan_record.tcl
DOC_IMAGES := $(ROOT)/doc/images

.PHONY: floorplan-record floorplan-record-fail doc-pictures doc-picture-spares

$(RECORD_BUILD) $(DOC_IMAGES):
	mkdir -p $@

# The record names the run whose layouts it measures, which is given on the
# command line (make floorplan-record RECORD_RUN=S1), as make cannot tell it.
define record_level
	RECORD_LEVEL=$(1) RECORD_RUN=$(RECORD_RUN) RECORD_DEF=$(2) RECORD_ABSTRACT=$(RECORD_ABSTRACT) $(3) \
	  $(CHECK_PNR) $(RECORD_SCRIPT) > $(RECORD_BUILD)/record_$(1).log 2>&1 \
	  || { tail -n 5 $(RECORD_BUILD)/record_$(1).log; echo "floorplan record failed, see $(RECORD_BUILD)/record_$(1).log"; exit 1; }
endef

floorplan-record: | $(RECORD_BUILD)
	$(call record_level,part,$(RECORD_PART_DEF),RECORD_OUT=$(RECORD_BUILD)/partition.rst)
	$(call record_level,top,$(RECORD_TOP_DEF),RECORD_OUT=$(ROOT)/doc/floorplan_record.rst \
	  RECORD_PART_SECTION=$(RECORD_BUILD)/partition.rst)
	@tail -n 1 $(RECORD_BUILD)/record_top.log

# Pictures are drawn at twice their size and then reduced to a small
# palette. Cells are too small to draw at the final size, and the reduction
# leaves them as a grey tone.
PLAIN_PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(ROOT)/flow/common/picture_plain.tcl
PICTURE_REDUCE ?= magick
PICTURE_WIDTH := 800
PICTURE_MAX_BYTES := 400000

# The layouts are read as they stand. They are named in the recipes and
# never as prerequisites, because they are targets of the flow's own make
# files, and a picture must not start a layout run.
define doc_picture
	@for file in $(2); do [ -f $$file ] || { echo "missing layout file $$file"; exit 1; }; done
	$(3) PICTURE_PNG=$(RECORD_BUILD)/$(1)_full.png $(PLAIN_PICTURE) > $(RECORD_BUILD)/$(1)_picture.log 2>&1 \
	  || { tail -n 5 $(RECORD_BUILD)/$(1)_picture.log; echo "picture $(1) failed"; exit 1; }
	$(PICTURE_REDUCE) $(RECORD_BUILD)/$(1)_full.png -resize $(PICTURE_WIDTH)x -dither None -colors 64 \
	  PNG8:$(RECORD_BUILD)/$(1).png
	@size=$$(stat -c %s $(RECORD_BUILD)/$(1).png); [ $$size -le $(PICTURE_MAX_BYTES) ] \
	  || { echo "$(1).png is $$size bytes, over $(PICTURE_MAX_BYTES)"; exit 1; }
	cp $(RECORD_BUILD)/$(1).png $(DOC_IMAGES)/$(1).png
endef

doc-pictures: doc-picture-spares | $(RECORD_BUILD) $(DOC_IMAGES)
	$(call doc_picture,tle_top,$(RECORD_TOP_DEF) $(RECORD_ABSTRACT),PICTURE_DEF=$(RECORD_TOP_DEF) PICTURE_LEFS=$(RECORD_ABSTRACT) PICTURE_WIDTH=1600)
	$(call doc_picture,tle_part,$(RECORD_PART_DEF),PICTURE_DEF=$(RECORD_PART_DEF) PICTURE_WIDTH=1600 PICTURE_NAMES=0)

# The top's spare cells all stand in the arm (y 118.8 to 166.8 um in the
# frozen die), so the picture shows the arm and 6 um of the partitions.
SPARES_AREA := 0 112.8 246.78 172.8

doc-picture-spares: | $(RECORD_BUILD) $(DOC_IMAGES)
	$(call doc_picture,tle_top_spares,$(RECORD_TOP_DEF) $(RECORD_ABSTRACT),PICTURE_DEF=$(RECORD_TOP_DEF) PICTURE_LEFS=$(RECORD_ABSTRACT) \
	  PICTURE_WIDTH=1600 PICTURE_NAMES=0 PICTURE_SPARES=1 PICTURE_AREA="$(SPARES_AREA)")

# seen to fail: a missing layout, and a partition without its M6 bands
floorplan-record-fail: | $(RECORD_BUILD)
	$(EXPECT_FAILURE) 'missing file $(RECORD_BUILD)/missing.def' env RECORD_LEVEL=part RECORD_RUN=fault \
	  RECORD_DEF=$(RECORD_BUILD)/missing.def RECORD_ABSTRACT=$(RECORD_ABSTRACT) RECORD_OUT=$(RECORD_BUILD)/fault.rst \
	  $(CHECK_PNR) $(RECORD_SCRIPT) > $(RECORD_BUILD)/fault_missing.log 2>&1 \
	  || { tail -n 5 $(RECORD_BUILD)/fault_missing.log; exit 1; }
	sed '/^BLOCKAGES/,/^END BLOCKAGES/d' $(RECORD_PART_DEF) > $(RECORD_BUILD)/no_bands.def
	$(EXPECT_FAILURE) 'no M6 bands' env RECORD_LEVEL=part RECORD_RUN=fault RECORD_DEF=$(RECORD_BUILD)/no_bands.def \
	  RECORD_ABSTRACT=$(RECORD_ABSTRACT) RECORD_OUT=$(RECORD_BUILD)/fault.rst $(CHECK_PNR) $(RECORD_SCRIPT) \
	  > $(RECORD_BUILD)/fault_bands.log 2>&1 || { tail -n 5 $(RECORD_BUILD)/fault_bands.log; exit 1; }
	@tail -n 1 $(RECORD_BUILD)/fault_missing.log $(RECORD_BUILD)/fault_bands.log
