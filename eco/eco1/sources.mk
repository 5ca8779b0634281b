# ==============================================================================
# sources.mk  patched copy of the release sources for ECO 1
# ==============================================================================

# The release's RTL, bench, model and cases are copied into a tree of their
# own and patched there, so that the checkout keeps building release 1.2.
# The flow, constraints and scripts are the release's own, linked into the
# tree, and the tree's build folder holds the ECO's databases.
ECO1         := build/eco1
ECO1_ROOT    := $(ECO1)/root
ECO1_COPIED  := rtl tb model tests
ECO1_LINKED  := flow constraints scripts designs doc signoff eco
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(ECO1_ROOT)/sources.stamp

$(ECO1)/sources_input.stamp: FORCE
	@$(STAMP) $@ eco/eco1/sources.mk $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort)

$(ECO1_SOURCES): $(ECO1)/sources_input.stamp
	rm -rf $(addprefix $(ECO1_ROOT)/,$(ECO1_COPIED))
	mkdir -p $(ECO1_ROOT)/build
	cp -r $(ECO1_COPIED) $(ECO1_ROOT)/
	for name in $(ECO1_LINKED); do ln -sfn $(CURDIR)/$$name $(ECO1_ROOT)/$$name; done
	ln -sfn $(CURDIR)/build/kit $(ECO1_ROOT)/build/kit
	for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_ROOT) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)
