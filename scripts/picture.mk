# soria_mdr layout picture by unit

PICTURE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OPENROAD       ?= openroad
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# inputs and outputs
# DB, SLICES and OUT are taken from the command line only, because checks.mk gives DB its own
# default (the placed database).
picture_given   = $(if $(filter command line,$(origin $(1))),$(abspath $($(1))),$(2))
PICTURE_DB     := $(call picture_given,DB,$(PICTURE_ROOT)/build/flow/6_final.odb)
PICTURE_SLICES := $(call picture_given,SLICES,$(dir $(PICTURE_DB))slices.tsv)
PICTURE_OUT    := $(call picture_given,OUT,$(PICTURE_ROOT)/build/picture)
PICTURE_MARKED := $(call picture_given,MARKED,)
PICTURE_MARK   := $(if $(PICTURE_MARKED),--marked $(PICTURE_MARKED))
PICTURE_NAME   := $(PICTURE_OUT)/$(basename $(notdir $(PICTURE_DB)))_units
PICTURE_WIDTH       ?= 1600
PICTURE_SMALL_WIDTH ?= 700

# Stop early on a missing input, rather than with make's own message about a missing rule
ifneq ($(filter picture,$(MAKECMDGOALS)),)
$(foreach input,$(PICTURE_DB) $(PICTURE_SLICES),\
    $(if $(wildcard $(input)),,$(error picture: no file $(input))))
endif

.PHONY: picture

picture: $(PICTURE_NAME).png $(PICTURE_NAME)_small.png

# Map every cell to its unit
$(PICTURE_NAME).tsv: $(PICTURE_DB) $(PICTURE_ROOT)/scripts/unit_map.tcl
	@mkdir -p $(PICTURE_OUT)
	PICTURE_DATABASE=$(PICTURE_DB) PICTURE_UNITS=$@ \
	    $(OPENROAD) -no_init -no_splash -threads 4 -exit $(PICTURE_ROOT)/scripts/unit_map.tcl

# Draw the map at both sizes
$(PICTURE_NAME).png: $(PICTURE_NAME).tsv $(PICTURE_SLICES) $(PICTURE_ROOT)/scripts/layout_picture.py
	$(PICTURE_PYTHON) $(PICTURE_ROOT)/scripts/layout_picture.py --slices $(PICTURE_SLICES) $(PICTURE_MARK) \
	    --width $(PICTURE_WIDTH) $< $@

$(PICTURE_NAME)_small.png: $(PICTURE_NAME).tsv $(PICTURE_SLICES) $(PICTURE_ROOT)/scripts/layout_picture.py
	$(PICTURE_PYTHON) $(PICTURE_ROOT)/scripts/layout_picture.py --slices $(PICTURE_SLICES) $(PICTURE_MARK) \
	    --width $(PICTURE_SMALL_WIDTH) $< $@
