# Reference model, bench and CI

.PHONY: model bench bench-ci ci

# Reference model self-test
model:
	mkdir -p build/model
	verilator --binary --timing -j 2 -Wno-fatal -Mdir build/model --top-module gather_model_test \
		tb/gather_model_pkg.sv tb/gather_model_test.sv
	build/model/Vgather_model_test

# Top-level bench on the RTL, with the design checks and the lock
bench:
	signoff run signoff/gather_engine.toml --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

# The checks that CI runs on every landing
bench-ci:
	mkdir -p build/signoff
	signoff run signoff/gather_engine.toml --only $(CI_CHECKS) --out build/signoff/ci_engine -j $(NUM_CORES)
	signoff run signoff/gather_slice.toml --only lock,design --out build/signoff/ci_slice -j $(NUM_CORES)

CI_CHECKS ?= lock,design,bench,mutants,coverage

ci: model bench-ci reset-xcheck request-latency queue-fill scan-cases flow-ci early-ci

# Four-state reset check on the RTL, and its bad case, which must fail with exit 1
.PHONY: reset-xcheck
reset-xcheck:
	scripts/reset_xcheck --out build/reset_xcheck
	scripts/reset_xcheck --out build/reset_xcheck/case --replace tests/cases/reset_xcheck_unreset_valid.sv; test $$? -eq 1

# Request-to-combiner cycles of value requests without conflict on the RTL bench, and its bad case,
# which must fail with exit 1
.PHONY: request-latency
request-latency:
	scripts/request_latency --out build/request_latency
	scripts/request_latency --out build/request_latency/case --replace tests/cases/request_latency_slice3_repeater.sv; test $$? -eq 1

# Request queue of every slice filled to its depth of 48 and never over in the hotspot run, and its
# bad case, which must fail with exit 1
.PHONY: queue-fill
queue-fill:
	scripts/queue_fill --out build/queue_fill
	scripts/queue_fill --out build/queue_fill/case --replace tests/cases/queue_fill_extra_credit.sv; test $$? -eq 1

# Every level to GDS, the sign-off command on each, and the project's own scripts. Steps that do not
# wait on each other run side by side, each as its own make with its log in build/logs/signoff: the
# slice's checks beside the top's flow, and the top's scan simulation beside its signoff run. The flows keep NUM_CORES threads, so that they repeat
# exactly; a signoff run beside a flow gets SIGNOFF_SIDE_JOBS. Every step runs, and the target fails
# when any of them fails.
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_LOGS := build/logs/signoff
SUBMAKE := $(MAKE) --no-print-directory

.PHONY: signoff
signoff:
	$(SUBMAKE) slice-views
	scripts/side_by_side $(SIGNOFF_LOGS)/slice "$(SUBMAKE) eco-gather_engine" \
	    "$(SUBMAKE) signoff-run-gather_slice SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS)" "$(SUBMAKE) scan-gather_slice" \
	    "$(SUBMAKE) vt-final-gather_slice" "$(SUBMAKE) reset-xcheck" "$(SUBMAKE) request-latency" \
	    "$(SUBMAKE) queue-fill" "$(SUBMAKE) spares-gather_slice" "$(SUBMAKE) spares-broken"
	scripts/side_by_side $(SIGNOFF_LOGS)/engine "$(SUBMAKE) signoff-run-gather_engine SIGNOFF_JOBS=$(SIGNOFF_JOBS)" \
	    "$(SUBMAKE) scan-gather_engine" "$(SUBMAKE) vt-final-gather_engine" "$(SUBMAKE) spares-gather_engine"
	$(SUBMAKE) flat-timing
