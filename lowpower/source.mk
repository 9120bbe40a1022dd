LOWPOWER_BUILD := $(BUILD)/lowpower
LOWPOWER_SOURCE := $(LOWPOWER_BUILD)/src
LOWPOWER_FILES = $(sort $(shell find lowpower/rtl lowpower/tb -type f 2>/dev/null))
LOWPOWER_PATCHES = $(sort $(wildcard lowpower/*.patch))

.PHONY: lowpower-source

# Release 1.4 sources: a copy of the release 1.1 sources with the derivative's new files laid over it and its
# patches applied, and the cases generated again by the patched generator. The copy is remade only when the hash
# of the release 1.1 copy, the new files and the patches changes; a patch that does not apply exactly stops the
# target and leaves the old copy. A file whose content is unchanged keeps its old date, so that a change to the
# bench does not send the layouts back to synthesis.
lowpower-source: eco1-source
	@set -e; \
	mkdir -p $(LOWPOWER_BUILD); \
	cat $(ECO1_BUILD)/src.sha256 > $(LOWPOWER_BUILD)/src.files; \
	for file in $(LOWPOWER_FILES) $(LOWPOWER_PATCHES); do sha256sum $$file; done >> $(LOWPOWER_BUILD)/src.files; \
	hash=$$(sha256sum < $(LOWPOWER_BUILD)/src.files | cut -c1-64); \
	if [ -d $(LOWPOWER_SOURCE) ] && [ "$$(cat $(LOWPOWER_BUILD)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "lowpower-source: $(LOWPOWER_SOURCE) is current"; exit 0; \
	fi; \
	rm -rf $(LOWPOWER_SOURCE).new $(LOWPOWER_BUILD)/src.sha256; \
	cp -a $(ECO1_SOURCE) $(LOWPOWER_SOURCE).new; \
	for file in $(LOWPOWER_FILES); do \
	  target=$(LOWPOWER_SOURCE).new/$${file#lowpower/}; \
	  mkdir -p $$(dirname $$target); \
	  cp $$file $$target; \
	done; \
	for patch in $(LOWPOWER_PATCHES); do \
	  echo "lowpower-source: applying $$patch"; \
	  patch -d $(LOWPOWER_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "lowpower-source: $$patch does not apply"; exit 1; }; \
	done; \
	rm -f $(LOWPOWER_SOURCE).new/tests/cases/*; \
	(cd $(LOWPOWER_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py); \
	if [ -d $(LOWPOWER_SOURCE) ]; then \
	  (cd $(LOWPOWER_SOURCE).new && find . -type f) | while read -r file; do \
	    cmp -s $(LOWPOWER_SOURCE)/$$file $(LOWPOWER_SOURCE).new/$$file \
	      && touch -r $(LOWPOWER_SOURCE)/$$file $(LOWPOWER_SOURCE).new/$$file || true; \
	  done; \
	fi; \
	rm -rf $(LOWPOWER_SOURCE); \
	mv $(LOWPOWER_SOURCE).new $(LOWPOWER_SOURCE); \
	echo $$hash > $(LOWPOWER_BUILD)/src.sha256; \
	echo "lowpower-source: $(LOWPOWER_SOURCE) built, $$hash"
