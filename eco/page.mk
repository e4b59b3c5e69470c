# PAGE REVISION
# The functional ECO on the base: sequential prefetch stops at the 4 KiB page boundary. rtl/ and tb/ stay
# frozen; make copies them and applies the patches, and the level's design file points at the copies.
PAGE_BUILD ?= $(FLOW_BUILD)_page
PAGE_SOURCES := build/page_src
PAGE_PATCHES := $(wildcard eco/page/rtl.patch eco/page/tb.patch)
PAGE_DESIGN := designs/bigfork_ipf_page.json
CONFIG_PAGE := signoff/bigfork_ipf_page.toml

.PHONY: page-sources page-bench page-synth
page-sources:
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_sources $(PAGE_SOURCES)/rtl/ipf_sequential.sv \
	    "$(PAGE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)" "" \
	    sh -c 'rm -rf $(PAGE_SOURCES) && mkdir -p $(PAGE_SOURCES) && cp -r rtl tb $(PAGE_SOURCES)/ && \
	        for patch in $(PAGE_PATCHES); do patch -d $(PAGE_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done'

page-bench: page-sources
	signoff run $(CONFIG_PAGE) --only lock,design,bench --out $(SIGNOFF_OUT)/page_bench

# The changed RTL synthesized with the base's settings: the logic ECO's target and sign-off's reference.
page-synth: page-sources
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(PAGE_DESIGN) FLOW_BUILD=$(PAGE_BUILD)
