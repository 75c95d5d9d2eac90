# Release 1.3, the first ECO on release 1.2's routed database: a configuration packet of level 3 is malformed.
#
# The committed rtl/, tb/, model/ and tests/cases/ stay as released. The change lives in eco/level3 as
# patches, which the rules below apply to a copy under $(ECO1_SRC); new and changed vectors come from the
# patched generator and are committed beside the patches.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DIR := eco/level3
# applied in this order; a patch that is not there yet is left out
ECO1_PATCHES := $(wildcard $(addprefix $(ECO1_DIR)/,rtl.patch model.patch tb.patch design.patch))
ECO1_VECTORS := $(wildcard $(ECO1_DIR)/cases/*.hex)
ECO1_BASE := $(RTL) $(sort $(wildcard tb/* model/*.py tests/cases/*)) tests/test_model.py design.json

.PHONY: eco1-src

$(STAMPS)/eco1_src.sum: FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCHES) $(ECO1_VECTORS) eco/design.py eco/eco1.mk,)

# the patched copy: sources, bench, model and vectors, with its own design.json
$(ECO1_SRC)/design.json: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases tests/test_model.py $(ECO1_SRC)/tests/
	cp design.json $(ECO1_SRC)/design.json
	for patch in $(ECO1_PATCHES); do \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(if $(ECO1_VECTORS),cp $(ECO1_VECTORS) $(ECO1_SRC)/tests/cases/)
	python3 eco/design.py --copy $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json
