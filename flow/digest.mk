# DIGESTS OF THE FINISHED LEVELS
# A digest holds every instance of a level's finished database, fill and taps included, as a count and a
# hash of names, places and orientations for each master, with the versions of the tools
# (flow/digest.tcl). make digests writes the committed ones in digests/, and make digest_check holds a
# rebuild to them. Neither target builds a database: a missing one fails the target.
.PHONY: digests digest_check digest_test

DIGEST_DIR ?= digests
DIGEST_LEVELS := $(LEVELS) check_partition_eco ldpc_decoder_eco
DIGEST_SESSION = openroad -no_init -no_splash -exit -threads $(NUM_THREADS) flow/digest.tcl

# One line a tool, since $(TOOL_VERSIONS) joins them and two of them print a bare number
digest_tools = { yosys -V && echo "OpenSTA $$(sta -version)" && echo "OpenROAD $$(openroad -version 2>/dev/null)"; }

# Level, database, digest
digest_write = LEVEL=$(1) DATABASE=$(2) OUT=$(3) TOOL_VERSIONS="$$versions" $(DIGEST_SESSION)

# The first line names the database that was read, so it is left out of the comparison.
digest_compare = diff -U0 --label $(1) --label $(2) <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2))

digests:
	@mkdir -p $(DIGEST_DIR)
	@versions=$$($(digest_tools)); failed=0; \
	for level in $(DIGEST_LEVELS); do \
		$(call digest_write,$$level,build/$$level/finish.odb,$(DIGEST_DIR)/$$level.digest) || failed=1; \
	done; exit $$failed

# Every level is compared before the recipe fails.
digest_check:
	@mkdir -p build/digests
	@versions=$$($(digest_tools)); failed=0; \
	for level in $(DIGEST_LEVELS); do \
		committed=$(DIGEST_DIR)/$$level.digest; \
		rebuilt=build/digests/$$level.digest; \
		if ! $(call digest_write,$$level,build/$$level/finish.odb,$$rebuilt); then \
			echo "FAIL digest $$level: no digest of build/$$level/finish.odb"; failed=1; \
		elif [ ! -f $$committed ]; then \
			echo "FAIL digest $$level: $$committed is missing"; failed=1; \
		elif $(call digest_compare,$$committed,$$rebuilt); then \
			echo "PASS digest $$level"; \
		else \
			echo "FAIL digest $$level: $$rebuilt differs from $$committed"; failed=1; \
		fi; \
	done; exit $$failed

# The check seen to fail: a copy of the check partition's finished database with its first logic cell by
# name moved one site (flow/digest_test.tcl). Exactly that cell's master and the whole listing must differ.
DIGEST_TEST := build/digest_test

digest_test:
	rm -rf $(DIGEST_TEST) && mkdir -p $(DIGEST_TEST)
	cp build/check_partition/finish.odb $(DIGEST_TEST)/original.odb
	DATABASE=$(DIGEST_TEST)/original.odb OUT=$(DIGEST_TEST)/moved.odb openroad -no_init -no_splash -exit \
		-threads $(NUM_THREADS) -log $(DIGEST_TEST)/move.log flow/digest_test.tcl
	versions=$$($(digest_tools)); \
	for copy in original moved; do \
		$(call digest_write,check_partition,$(DIGEST_TEST)/$$copy.odb,$(DIGEST_TEST)/$$copy.digest); \
	done
	if $(call digest_compare,$(DIGEST_TEST)/original.digest,$(DIGEST_TEST)/moved.digest) > $(DIGEST_TEST)/diff.txt; then \
		echo "digest_test: the check passed the moved cell"; exit 1; fi
	cat $(DIGEST_TEST)/diff.txt
	@read -r cell master < $(DIGEST_TEST)/moved.txt; \
	grep -q "^+master $$master " $(DIGEST_TEST)/diff.txt; \
	[ $$(grep -c '^[-+]master ' $(DIGEST_TEST)/diff.txt) = 2 ]; \
	[ $$(grep -c '^[-+]listing ' $(DIGEST_TEST)/diff.txt) = 2 ]; \
	echo "digest_test: the check failed on $$cell ($$master) moved one site, as it must"
