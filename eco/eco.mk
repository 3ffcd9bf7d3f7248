# ECO 1: configuration read-back in the status packet

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR  := $(ECO_ROOT)/build/eco1
ECO_SRC  := $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))

.PHONY: eco1-src

# Copy the release's sources and apply the ECO's patches to the copy; patch refuses any fuzz, so a
# patch that no longer fits the release stops the build
eco1-src: $(ECO_SRC)/.done

$(ECO_SRC)/.done: $(ECO_PATCHES) $(ECO_ROOT)/eco/eco.mk $(ECO_ROOT)/eco/design_json.py \
                  $(wildcard $(ECO_ROOT)/rtl/*.sv) $(wildcard $(ECO_ROOT)/tb/*) $(wildcard $(ECO_ROOT)/model/*.py) \
                  $(wildcard $(ECO_ROOT)/tests/cases/*) $(ECO_ROOT)/design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/model $(ECO_ROOT)/tests $(ECO_ROOT)/design.json $(ECO_SRC)/
	for p in $(ECO_PATCHES); do echo "applying $$(basename $$p)"; patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$p || exit 1; done
	python3 $(ECO_ROOT)/eco/design_json.py --src $(ECO_SRC) --root $(ECO_ROOT) --out $(ECO_DIR)/design.json
	# hold the patched cases to the patched generator
	cd $(ECO_SRC) && python3 model/gen_cases.py --check
	touch $@
