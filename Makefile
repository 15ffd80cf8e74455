# Brookside-DENC build. Results go under build/, which may be a link to a cache folder.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
DENC_ROOT := $(CURDIR)
export DENC_ROOT
SIGNOFF_JOBS ?= 8

.PHONY: all bench early ci signoff model clean
all: bench

include $(wildcard flow/common/common.mk)
include $(wildcard flow/denc_slice/flow.mk)
include $(wildcard flow/denc/flow.mk)
include $(wildcard murphi/model.mk)
include $(wildcard scripts/checks.mk)

# FUNCTION
# RTL bench, mutants and lock at both levels; coverage joins at RTL freeze.
bench:
	signoff run signoff/denc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/denc_slice.bench
	signoff run signoff/denc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/denc.bench

# CONTINUOUS INTEGRATION
ci: bench ci-flow ci-floorplan ci-early

clean:
	rm -rf build/*
