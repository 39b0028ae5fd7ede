# Release 1.1 sources: a copy of release 1.0's under build/eco1/src with the patches of eco/ applied

PYTHON ?= python3

ECO_SOURCE_DIR = build/eco1/src
ECO_SOURCE_STAMP = build/eco1/source.done
ECO_SOURCE_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_COPIED = rtl model tb tests/cases doc
ECO_SOURCE_FILES = $(shell find $(ECO_SOURCE_COPIED) -type f ! -path '*/__pycache__/*')

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP): $(ECO_SOURCE_PATCHES) $(ECO_SOURCE_FILES) eco/source.mk
	rm -rf $(ECO_SOURCE_DIR) $@
	mkdir -p $(ECO_SOURCE_DIR)/tests
	cp -R rtl model tb doc $(ECO_SOURCE_DIR)/
	cp -R tests/cases $(ECO_SOURCE_DIR)/tests/
	rm -rf $(ECO_SOURCE_DIR)/model/__pycache__
# patches in name order, each as written
	for patch in $(ECO_SOURCE_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch || exit 1; \
	done
# every run's vectors from the patched model
	cd $(ECO_SOURCE_DIR) && $(PYTHON) -B -m unittest discover -s model -q
	cd $(ECO_SOURCE_DIR) && $(PYTHON) -B model/gen_cases.py
	for rev in base final; do \
	  test -s $(ECO_SOURCE_DIR)/tests/cases/$$rev/mpls.hdr.hex || { echo "no mpls vectors for $$rev"; exit 1; }; \
	done
	touch $@
