# engineering changes: each revision is the frozen sources with its patches applied, in a copy under $(B)

ECO_COPY := rtl model tb tests design.json sim
ECO_A_PATCHES := $(addprefix eco/eco_a/,rtl.patch model.patch cases.patch bench.patch)
ECO_B_PATCHES := $(addprefix eco/eco_b/,rtl.patch model.patch cases.patch bench.patch)
ECO_KIT := $(FLOW_HOME)/platforms/asap7/verilog
ECO_JOBS := $(if $(THREADS),$(THREADS),1)

.PHONY: eco-a-source eco-b-source eco-a-bench eco-b-bench eco-b-meets eco-b-proofs

# $(1) revision folder, $(2) patches; a patch that does not apply exactly stops the target
define eco_patch
	for file in $(abspath $(2)); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -d $(B)/$(1)/src -i $$file || exit 1; \
	done
endef

eco-a-source:
	rm -rf $(B)/eco_a/src
	mkdir -p $(B)/eco_a/src
	cp -r $(ECO_COPY) $(B)/eco_a/src
	$(call eco_patch,eco_a,$(ECO_A_PATCHES))

# ECO B's copy takes both sets of patches itself, so that making it never disturbs ECO A's copy
eco-b-source:
	rm -rf $(B)/eco_b/src
	mkdir -p $(B)/eco_b/src
	cp -r $(ECO_COPY) $(B)/eco_b/src
	$(call eco_patch,eco_b,$(ECO_A_PATCHES))
	$(call eco_patch,eco_b,$(ECO_B_PATCHES))

# The bench is built as the sign-off builds it: Verilator with --timing, the kit's fakeram7_256x34 model with its
# writes corrected (the kit's model ORs each write into the old word), and the clock gate modelled as a latch.
define eco_bench
	rm -rf $(B)/$(1)/bench
	mkdir -p $(B)/$(1)/bench

	# model and cases
	cd $(B)/$(1)/src && python3 -m unittest discover -s model
	cd $(B)/$(1)/src && python3 model/gen_cases.py --out $(abspath $(B)/$(1)/bench/cases)
	diff -r $(B)/$(1)/src/tests/cases $(B)/$(1)/bench/cases

	# macro and cell models
	sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' $(ECO_KIT)/fakeram7_256x34.v > $(B)/$(1)/bench/fakeram7_256x34.v
	grep -q '<= wd_in;' $(B)/$(1)/bench/fakeram7_256x34.v
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);' '  output GCLK;' '  input ENA, SE, CLK;' \
	  '  reg enable;' '  always @(CLK or ENA or SE)' '    if (!CLK)' '      enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' 'endmodule' > $(B)/$(1)/bench/cells.v

	# build
	cd $(B)/$(1)/src && python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])' \
	  > $(abspath $(B)/$(1)/bench/files.txt)
	cd $(B)/$(1)/src && verilator --cc --main --exe --timing --prefix Vbench --top-module jasmine_csid_tb -o bench \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(abspath $(B)/$(1)/bench/obj) \
	  $$(cat $(abspath $(B)/$(1)/bench/files.txt)) sim/fakeram7_64x28.v \
	  $(abspath $(B)/$(1)/bench/fakeram7_256x34.v) $(abspath $(B)/$(1)/bench/cells.v) \
	  > $(abspath $(B)/$(1)/bench/verilate.log) 2>&1 || { tail -20 $(B)/$(1)/bench/verilate.log; exit 1; }
	MAKEFLAGS= make -s -C $(B)/$(1)/bench/obj -f Vbench.mk -j $(ECO_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(B)/$(1)/bench/compile.log 2>&1 || { tail -20 $(B)/$(1)/bench/compile.log; exit 1; }

	# every run of design.json, with the first clock's period added last
	cd $(B)/$(1)/src && python3 -c 'import json; d = json.load(open("design.json")); print(*d["bench"]["plusargs"], sep="\n")' \
	  > $(abspath $(B)/$(1)/bench/runs.txt)
	cd $(B)/$(1)/src && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' \
	  > $(abspath $(B)/$(1)/bench/period.txt)
	@cd $(B)/$(1)/src && status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(abspath $(B)/$(1)/bench)/run.$$name.log; \
	  $(abspath $(B)/$(1)/bench/obj/bench) +verilator+seed+1 $$args +period_ns=$$(cat $(abspath $(B)/$(1)/bench/period.txt)) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $(1) $$name"; \
	  else \
	    echo "FAIL $(1) $$name: $$(grep -m 1 'BENCH FAIL' $$log)"; status=1; \
	  fi; \
	  case $$name in test=workload*) grep '^FIGURE' $$log;; esac; \
	done < $(abspath $(B)/$(1)/bench/runs.txt); \
	exit $$status
endef

eco-a-bench: eco-a-source
	$(call eco_bench,eco_a)

eco-b-bench: eco-b-source
	$(call eco_bench,eco_b)

# cycles in which two requests of ECO B's table of meeting outcomes coincide, counted over every bench run
eco-b-meets: eco-b-source
	bash scripts/eco_meets.sh $(B)/eco_b/src $(B)/eco_b/meets $(ECO_JOBS)

# Proofs on ECO B's patched copy. Every proof of formal/ must be proved and reach its covers, and a failed, undecided
# or timed-out task fails the target.
ECO_PROOFS := flag_refresh_apart hold_set_refresh
ECO_PROOF_TASKS := $(foreach task,prove cover,flag_refresh_apart:$(task)) \
  $(foreach task,prove cover meet_prove meet_cover,hold_set_refresh:$(task))

eco-b-proofs: eco-b-source
	rm -rf $(B)/eco_b/proofs
	mkdir -p $(B)/eco_b/proofs
	cp $(foreach proof,$(ECO_PROOFS),formal/$(proof).sby formal/$(proof).sv) $(B)/eco_b/proofs
	ln -s $(abspath $(B)/eco_b/src/rtl) $(B)/eco_b/proofs/rtl
	@cd $(B)/eco_b/proofs && status=0; \
	for item in $(ECO_PROOF_TASKS); do \
	  proof=$${item%%:*}; \
	  task=$${item#*:}; \
	  start=$$(date +%s); \
	  sby -f $$proof.sby $$task > $$proof.$$task.log 2>&1; \
	  code=$$?; \
	  result=$$(cut -d' ' -f1 $${proof}_$$task/status 2>/dev/null); \
	  [ $$code -eq 0 ] || [ "$$result" != PASS ] || result=ERROR; \
	  echo "$${result:-ERROR} $$proof $$task, $$(($$(date +%s) - start)) s"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	exit $$status
