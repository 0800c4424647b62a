# Release 1.2 sources and function runs

# rtl/, tb/ and model/ stay at release 1.1, so that the released
# databases are rebuilt unchanged. Release 1.2's sources are copies of
# them with the patches of eco/ applied, and the changed top's sign-off
# configuration reads those copies through eco/design.json.
ECO := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py))
ECO_STAMP := $(ECO)/SHA256SUMS
ECO_FUNCTION := $(BUILD)/signoff-ci/vmul_top-eco-function
ECO_BENCH := $(BUILD)/signoff-ci/vmul_top-eco-bench
ECO_JOBS ?= 4

.PHONY: eco-sources function-vmul_top-eco ci-vmul_top-eco model-test-eco eco-bench-faults

$(ECO)/digests/sources.sum: FORCE
	$(call digest,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk)

# Copy release 1.1's sources and patch the copies
# patch runs without fuzz, so that a patch whose context has moved stops
# make instead of landing on the wrong lines.
$(ECO_STAMP): $(ECO)/digests/sources.sum
	@rm -rf $(ECO)/staging $(ECO)/rtl $(ECO)/tb $(ECO)/model $(ECO_STAMP)
	@mkdir -p $(ECO)/staging/rtl $(ECO)/staging/tb $(ECO)/staging/model
	@cp rtl/*.sv $(ECO)/staging/rtl/
	@cp tb/*.sv tb/*.svh $(ECO)/staging/tb/
	@cp model/*.py $(ECO)/staging/model/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
	    --directory=$(ECO)/staging --strip=1 --input=$$(realpath $$patch) \
	    || { echo "eco: FAIL, $$patch does not apply to release 1.1's sources"; exit 1; }; \
	done
	@mv $(ECO)/staging/rtl $(ECO)/staging/tb $(ECO)/staging/model $(ECO)/
	@rmdir $(ECO)/staging
	@cd $(ECO) && sha256sum rtl/*.sv tb/*.sv tb/*.svh model/*.py > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "eco: release 1.2 sources in $(ECO), patched:" $$(for file in rtl/*.sv tb/*.sv tb/*.svh model/*.py; do \
	  cmp -s $$file $(ECO)/$$file || echo $$file; done)

eco-sources: $(ECO_STAMP)

# Reference model tests of release 1.2, on the patched model
model-test-eco: $(ECO_STAMP)
	python3 -m pytest -q tests/eco

# Testbench, coverage and mutants of the changed top
function-vmul_top-eco: $(ECO_STAMP)
	signoff run signoff/vmul_top_eco.toml --only lock,design,bench,coverage,mutants -j $(ECO_JOBS) --out $(ECO_FUNCTION)

# Continuous integration subset of the changed top
ci-vmul_top-eco: $(ECO_STAMP)
	signoff run signoff/vmul_top_eco.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO_BENCH)

# Release 1.2's testbench on faulty sources, each of which it must fail
eco-bench-faults: $(ECO_STAMP)
	python3 tests/eco/bench_fault.py --eco $(ECO) --jobs $(ECO_JOBS) --out $(BUILD)/eco-faults
