# ECO 1: the patched sources are a copy of the frozen ones with eco/eco1.patch
# applied, and their vectors come from the patched model

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/models/*.v model/*.py)) eco/eco1.patch
ECO1_SOURCE_KEY := $(call content_key,$(ECO1_SOURCE_FILES),)

.PHONY: eco1-source

eco1-source: $(ECO1_DIR)/stamps/source-$(ECO1_SOURCE_KEY)

$(ECO1_DIR)/stamps/source-$(ECO1_SOURCE_KEY): $(ECO1_SOURCE_FILES)
	rm -rf $(ECO1_SRC) $(ECO1_DIR)/stamps/source-*
	mkdir -p $(ECO1_SRC)/tb $(ECO1_DIR)/stamps
	cp -r rtl model $(ECO1_SRC)/
	cp -r tb/*.sv tb/*.py tb/models $(ECO1_SRC)/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1.patch
	python3 $(ECO1_SRC)/tb/gen_vectors.py --out $(ECO1_SRC)/tb/vectors
	touch $@
