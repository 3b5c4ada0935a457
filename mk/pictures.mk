# LAYOUT PICTURES
# make pictures PICTURE_NAME=route6 writes route6_layout.png (routing without
# the supply nets) and route6_congestion.png (global routing congestion) of a
# database to runs/.
PICTURE_ODB  ?= $(OUT)/final.odb
PICTURE_NAME ?=
PICTURE_DIR  ?= runs
PICTURE_STEM  = $(abspath $(PICTURE_DIR))/$(PICTURE_NAME)

.PHONY: pictures
pictures:
	@test -n "$(PICTURE_NAME)" || { echo "PICTURES FAILED: PICTURE_NAME is not set (the run, e.g. route6)"; exit 1; }
	@test -f $(PICTURE_ODB) || { echo "PICTURES FAILED: no database $(PICTURE_ODB)"; exit 1; }
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_STEM)_layout.png $(PICTURE_STEM)_congestion.png
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_LAYOUT=$(PICTURE_STEM)_layout.png \
	PICTURE_CONGESTION=$(PICTURE_STEM)_congestion.png \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/pictures.tcl RUN_LOG_NAME_STEM=pictures_$(PICTURE_NAME)
