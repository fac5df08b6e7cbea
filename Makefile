SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/milarite_stlf.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include $(wildcard mk/*.mk)

.PHONY: all test lock signoff-function ci clean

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
