# TOP-LEVEL BENCH
BENCH_DIR := build/bench
BENCH_RTL = $(filter-out rtl/l2p_pkg.sv,$(wildcard rtl/*.sv))
BENCH_TB := tb/models/fakeram7_64x256.sv tb/models/ICGx2_ASAP7_75t_R.sv \
            tb/l2p_ref_pkg.sv tb/l2p_tb_types_pkg.sv tb/l2p_tb.sv
BENCH_PERIOD_NS := 1.111

# One run per entry; commas separate the plusargs of a run
BENCH_RUNS := test=workload test=update_interval test=random,seed=1 test=random,seed=2 \
              test=fill_edges test=conflicts test=resets,verilator+rand+reset+2,verilator+seed+11 \
              test=ring test=ring_resets test=ordering

# The bench's processes compile into one large function that gcc takes over half an hour to optimize, so the
# bench is built without optimization. Each run still takes seconds.
VERILATOR_BENCH := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Runs every entry with the bench in $(1) and keeps one log each. Verilator's own report lines
# (starting with "- ") follow $finish, so the verdict is read from the last line before them.
define bench_run_all
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '=,' '_-'); \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(1)/l2p_tb $$args > $(1)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(1)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $(1)/$$name.log; then \
	    verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf "%-24s %-5s %6.2f s  %s\n" "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $(1)/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-epg4 bench-ref
.PRECIOUS: $(BENCH_DIR)/epg%/l2p_pkg.sv $(BENCH_DIR)/epg%/l2p_tb

bench: $(BENCH_DIR)/epg8/l2p_tb
	$(call bench_run_all,$(BENCH_DIR)/epg8)

# The same bench at four and at eight extents per group, from build-time copies of the package
$(BENCH_DIR)/epg%/l2p_pkg.sv: rtl/l2p_pkg.sv
	mkdir -p $(@D)
	sed "s/localparam int EXTENTS_PER_GROUP = [0-9]*;/localparam int EXTENTS_PER_GROUP = $*;/" $< > $@
	grep -q 'EXTENTS_PER_GROUP = $*;' $@

$(BENCH_DIR)/epg%/l2p_tb: $(BENCH_DIR)/epg%/l2p_pkg.sv $(BENCH_RTL) $(BENCH_TB)
	$(VERILATOR_BENCH) --top-module l2p_tb --Mdir $(@D)/obj -o ../l2p_tb $< $(BENCH_RTL) $(BENCH_TB) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

bench-epg4: $(BENCH_DIR)/epg4/l2p_tb
	$(call bench_run_all,$(BENCH_DIR)/epg4)

# Reference model against the hand-worked update cases
bench-ref:
	mkdir -p $(BENCH_DIR)/ref
	$(VERILATOR_BENCH) --top-module l2p_tb_ref_check --Mdir $(BENCH_DIR)/ref/obj -o ../ref_check \
	  rtl/l2p_pkg.sv tb/l2p_ref_pkg.sv tb/l2p_tb_ref_check.sv > $(BENCH_DIR)/ref/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/ref/build.log; exit 1)
	$(BENCH_DIR)/ref/ref_check +cases=tests/cases/ref_updates.txt | grep -v '^- ' | tee $(BENCH_DIR)/ref/ref_check.log
	[ "$$(tail -n 1 $(BENCH_DIR)/ref/ref_check.log)" = "BENCH PASS" ]

# Ring crossing under resets whose clears reach its flops at skewed times, in an event-driven simulator, since the
# bench above moves no reset off a clock edge
CDC_RESET_DIR := build/cdc_reset

.PHONY: cdc-reset
cdc-reset:
	mkdir -p $(CDC_RESET_DIR)
	iverilog -g2012 -o $(CDC_RESET_DIR)/tb rtl/l2p_sync.sv rtl/l2p_rst_sync.sv rtl/l2p_ring_cdc.sv \
	  tb/l2p_ring_cdc_reset_tb.sv > $(CDC_RESET_DIR)/build.log 2>&1 || (cat $(CDC_RESET_DIR)/build.log; exit 1)
	vvp -n $(CDC_RESET_DIR)/tb > $(CDC_RESET_DIR)/run.log 2>&1; grep -v '^\$$finish\|finish called' $(CDC_RESET_DIR)/run.log | tail -n 3
	grep -qx "BENCH PASS" $(CDC_RESET_DIR)/run.log && ! grep -q "FAIL" $(CDC_RESET_DIR)/run.log
