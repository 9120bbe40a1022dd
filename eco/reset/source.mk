RESET_ECO := eco/reset
RESET_PATCHES = $(sort $(wildcard $(RESET_ECO)/*.patch))

# sources of the mended releases: release 1.0's trees, and release 1.1's copy, which the grade shares
RESET_BASE_BUILD := $(BUILD)/reset
RESET_BASE_SOURCE := $(RESET_BASE_BUILD)/src
RESET_ECO1_BUILD := $(BUILD)/eco1_reset
RESET_ECO1_SOURCE := $(RESET_ECO1_BUILD)/src

.PHONY: reset-source reset-base-source reset-eco1-source

reset-source: reset-base-source reset-eco1-source

# Each copy is remade only when the hash of what it is copied from and of the patches changes; a patch that does
# not apply exactly stops the target and leaves the old copy. A file whose content is unchanged keeps its old
# date, so that a change to the bench does not send the ECO levels back to synthesis.
define RESET_COPY
	@set -e; \
	mkdir -p $(2); \
	{ $(3); sha256sum $(RESET_PATCHES); } > $(2)/src.files; \
	hash=$$(sha256sum < $(2)/src.files | cut -c1-64); \
	if [ -d $(2)/src ] && [ "$$(cat $(2)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): $(2)/src is current"; exit 0; \
	fi; \
	rm -rf $(2)/src.new $(2)/src.sha256; \
	mkdir -p $(2)/src.new; \
	cp -a $(4) $(2)/src.new/; \
	find $(2)/src.new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(RESET_PATCHES); do \
	  echo "$(1): applying $$patch"; \
	  patch -d $(2)/src.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$(1): $$patch does not apply"; exit 1; }; \
	done; \
	if [ -d $(2)/src ]; then \
	  (cd $(2)/src.new && find . -type f) | while read -r file; do \
	    cmp -s $(2)/src/$$file $(2)/src.new/$$file && touch -r $(2)/src/$$file $(2)/src.new/$$file || true; \
	  done; \
	fi; \
	rm -rf $(2)/src; \
	mv $(2)/src.new $(2)/src; \
	echo $$hash > $(2)/src.sha256; \
	echo "$(1): $(2)/src built, $$hash"
endef

reset-base-source:
	$(call RESET_COPY,reset-base-source,$(RESET_BASE_BUILD),find rtl model tb tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 | sort -z | xargs -0 sha256sum,rtl model tb tests)

reset-eco1-source: eco1-source
	$(call RESET_COPY,reset-eco1-source,$(RESET_ECO1_BUILD),cat $(ECO1_BUILD)/src.sha256,$(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/model $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/tests)
