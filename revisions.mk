# REGISTER MAP REVISIONS
# Both products carry revision 3 of the register map. rtl/, tb/, model/, tests/ and design.json hold
# revision 1, eco/*.patch takes a copy of them to revision 2 in build/eco/src and eco/revision3/*.patch
# takes that to revision 3 in build/eco3/src, the sources of every layout, bench run and check.
ECO_BUILD = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch eco/design.patch
ECO_COPIED = rtl tb model tests design.json
ECO3_BUILD = build/eco3
ECO3_SOURCES = $(ECO3_BUILD)/src
ECO3_PATCHES = $(addprefix eco/revision3/,rtl.patch model.patch bench.patch cases.patch design.patch)
REVISION_HASHES = build/hashes

.PHONY: eco-sources eco3-sources eco-model eco3-model

# The hash files stay in one place for every build folder, so that the flow of each product finds the
# copies current.
$(REVISION_HASHES)/eco_sources.sha: $(ECO_PATCHES) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f)) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(REVISION_HASHES)/eco3_sources.sha: $(ECO3_PATCHES) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(REVISION_HASHES)/eco_sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCES) > $@

eco3-sources: $(ECO3_BUILD)/design.json

$(ECO3_BUILD)/design.json: $(REVISION_HASHES)/eco3_sources.sha $(ECO_BUILD)/design.json
	rm -rf $(ECO3_SOURCES) && mkdir -p $(ECO3_SOURCES)
	cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(ECO3_SOURCES)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO3_SOURCES) > $@

$(addprefix $(ECO3_SOURCES)/,$(RTL_NAMES) tb/wpe_tb.sv): $(ECO3_BUILD)/design.json ;

# Each patched model's own tests, and its cases regenerated and compared with those that the patches
# carry.
eco-model: $(ECO_BUILD)/design.json
	cd $(ECO_SOURCES) && python3 model/gen_cases.py --check && python3 -m pytest -q -p no:cacheprovider model/test_model.py

eco3-model: $(ECO3_BUILD)/design.json
	cd $(ECO3_SOURCES) && python3 model/gen_cases.py --check && python3 -m pytest -q -p no:cacheprovider model/test_model.py
