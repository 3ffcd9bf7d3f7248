# ECO 1: configuration read-back in the status packet

ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_DIR  := $(ECO1_ROOT)/build/eco1
ECO1_SRC  := $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard $(ECO1_ROOT)/eco/*.patch))

.PHONY: eco1-src

# Copy the release's sources and apply the ECO's patches to the copy; patch refuses any fuzz, so a
# patch that no longer fits the release stops the build
eco1-src: $(ECO1_SRC)/.done

$(ECO1_SRC)/.done: $(ECO1_PATCHES) $(ECO1_ROOT)/eco/eco.mk $(ECO1_ROOT)/eco/design_json.py \
                  $(wildcard $(ECO1_ROOT)/rtl/*.sv) $(wildcard $(ECO1_ROOT)/tb/*) $(wildcard $(ECO1_ROOT)/model/*.py) \
                  $(wildcard $(ECO1_ROOT)/tests/cases/*) $(ECO1_ROOT)/design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_ROOT)/model $(ECO1_ROOT)/tests $(ECO1_ROOT)/design.json $(ECO1_SRC)/
	for p in $(ECO1_PATCHES); do echo "applying $$(basename $$p)"; patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$p || exit 1; done
	python3 $(ECO1_ROOT)/eco/design_json.py --src $(ECO1_SRC) --root $(ECO1_ROOT) --out $(ECO1_DIR)/design.json
	# hold the patched cases to the patched generator
	cd $(ECO1_SRC) && python3 model/gen_cases.py --check
	touch $@
