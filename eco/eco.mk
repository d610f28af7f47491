# ECO REVISIONS
# A revision is the base tree with its patches applied in order, in a copy of its own. The patches
# hold the hand-written changes alone. The copy's own model then writes its tests/cases/ anew, so
# that no case file of the base is left over, and the copy's design.json and file list are pointed
# into it. The old copy is removed first and the new one is built in a staging folder and moved
# into place, so that a patch that fails to apply or a case generation that fails leaves no copy.
ECO ?= eco1
ECO_REVISIONS = eco1 eco2 eco3 eco4 eco5 eco6 eco7
ECO_PATCHES.eco1 = eco/eco1.patch
ECO_PATCHES.eco2 = eco/eco1.patch eco/eco2.patch
ECO_PATCHES.eco3 = eco/eco1.patch eco/eco2.patch eco/eco3.patch
ECO_PATCHES.eco4 = eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch
ECO_PATCHES.eco5 = eco/eco5.patch
ECO_PATCHES.eco6 = $(ECO_PATCHES.eco4) eco/eco6.patch
ECO_PATCHES.eco7 = $(ECO_PATCHES.eco5) eco/eco7.patch
ECO_BASE = rtl tb model tests design.json
ECO_SOURCE = build/$(ECO)/src
ECO_STAGING = build/$(ECO)/src.staging
ECO_CASES_LOG = build/$(ECO)/cases.log

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

ifneq ($(filter eco-source,$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCHES.$(ECO)),)
$(error ECO=$(ECO) is not a revision; the revisions are eco1 to eco7)
endif
ECO_FILES = $(shell find $(ECO_BASE) -type f -not -path '*/__pycache__/*')
ECO_INPUTS := $(call stamp,source-$(ECO),$(ECO_FILES) $(ECO_PATCHES.$(ECO)) eco/eco.mk eco/relocate.py)
endif

$(ECO_SOURCE)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE) $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)
	tar -cf - --exclude=__pycache__ $(ECO_BASE) | tar -xf - -C $(ECO_STAGING)
	for patch in $(ECO_PATCHES.$(ECO)); do \
		echo "applying $$patch"; \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_STAGING) -i $(CURDIR)/$$patch || exit 1; \
	done
	rm -rf $(ECO_STAGING)/tests/cases
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_STAGING)/model/gen_cases.py --out $(ECO_STAGING)/tests/cases \
		> $(ECO_CASES_LOG) 2>&1 || { tail -20 $(ECO_CASES_LOG); exit 1; }
	python3 eco/relocate.py --staging $(ECO_STAGING) --copy $(ECO_SOURCE)
	mv $(ECO_STAGING) $(ECO_SOURCE)
