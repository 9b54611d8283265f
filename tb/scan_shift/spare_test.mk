# The spare flop rule of the chain trace seen to fail: one spare flop of the check-node partition taken
# off its chain, which stays whole around it.
SPARE_TEST_NETLIST ?= build/check_partition/finish.v
SPARE_TEST_TOP ?= check_partition

.PHONY: scan_spare_test
scan_spare_test:
	rm -rf build/scan_spare_test && mkdir -p build/scan_spare_test
	python3 tb/scan_shift/unchain_spare.py $(SPARE_TEST_NETLIST) build/scan_spare_test/finish.v \
		> build/scan_spare_test/spare.txt
	test -s build/scan_spare_test/spare.txt
	! cmp -s $(SPARE_TEST_NETLIST) build/scan_spare_test/finish.v
	if python3 tb/scan_shift/chains.py --top $(SPARE_TEST_TOP) --out build/scan_spare_test \
			build/scan_spare_test/finish.v > build/scan_spare_test/chains.txt; then \
		echo "scan_spare_test: the trace passed a spare flop off its chain"; exit 1; fi
	grep "^spare flop $$(cat build/scan_spare_test/spare.txt) " build/scan_spare_test/chains.txt
	@echo "scan_spare_test: the trace failed the unchained spare flop, as it must"
