# ===========================================================================
# eco.mk
# Patched sources of the address parity ECO
# ===========================================================================

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

.PHONY: eco-src

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(sort $(shell find rtl tb -type f))

eco-src: $(ECO_SRC)/patches.txt

$(ECO_BUILD)/inputs.sha256: FORCE
	@$(STAMP) $@ $(ECO_INPUTS) $(ECO_PATCHES)

# A patch must apply without fuzz, so that none lands on lines that have
# moved under it. A reject or a patch already applied fails the target. The
# copy is patched under another name and renamed only once every patch has
# applied, so that a failure leaves no half-patched sources behind.
$(ECO_SRC)/patches.txt: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $$file \
	    || { echo "$$file does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(ECO_SRC).new/patches.txt
	mv $(ECO_SRC).new $(ECO_SRC)
