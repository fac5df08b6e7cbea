SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/milarite_stlf.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include $(wildcard mk/*.mk)

.PHONY: all test lock ci clean shape-check vt-check picture

all: test

# the test command of the project: lock, design rules, testbench and mutants
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/test

lock:
	signoff lock

ci:
	bash .ci/run

clean:
	rm -rf build/*

# withdrawn SRAM shapes: the synthesized netlist passes and the kept bad netlist fails
shape-check: synth
	python3 scripts/shape_list.py --list build/flow/shapes/allowed.txt $(FLOW_RESULTS)/1_2_yosys.v
	! python3 scripts/shape_list.py --list build/flow/shapes/allowed_bad_case.txt tests/cases/withdrawn_shape.v

# SLVT share of the synthesized netlist, and the kept bad netlist fails
vt-check: synth
	python3 scripts/vt_share.py $(FLOW_RESULTS)/1_2_yosys.v
	! python3 scripts/vt_share.py tests/cases/slvt_heavy.v

# the layout picture of the README, drawn from the placed database
PYTHON_EXE ?= python3
picture: place
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=build/picture/boxes.txt \
	  openroad -no_init -exit scripts/layout_boxes.tcl > build/picture/boxes.log
	$(PYTHON_EXE) scripts/layout_picture.py --boxes build/picture/boxes.txt --png runs/placed.png --width 640
