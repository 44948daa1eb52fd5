# Running length sum of release 2.1 against release 2.0

RATESUM_DIR = $(BUILD_DIR)/ratesum_equiv
RATESUM_TESTS = $(PROJECT_DIR)/tests/ratesum_equiv
RATESUM_OLD = $(RELEASE13_SRC)/rtl/slice_ratesum.sv
RATESUM_NEW = $(RELEASE21_SRC)/rtl/slice_ratesum.sv
RATESUM_GATE = $(RELEASE21_SRC)/rtl/clock_gate.sv
RATESUM_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RATESUM_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
RATESUM_COMMA := ,
RATESUM_LIB_LIST = $(subst ' ','$(RATESUM_COMMA) ',$(foreach lib,$(RATESUM_LIBS),'$(lib)'))
RATESUM_SEED ?= 1
RATESUM_WALL_S ?= 1200

# Planted difference
# Levels 5 and 6 of the read tree swap their select bits, so only positions whose bits 5 and 6 differ read a wrong
# entry.
RATESUM_PLANT = s/position\[level\]/position[(level == 5 || level == 6) ? 11 - level : level]/

# Surviving mutant of release 2.1's top
# Bit 4 of entry 111 in the third slice stuck at 0, which the bench at the top did not catch.
RATESUM_MUTANT = s/assign entry\[index \* BANKS + bank\] = value;/assign entry[index * BANKS + bank] = (bank == 15 \&\& index == 6) ? (value \& 6'b101111) : value;/

.PHONY: ratesum-compare ratesum-compare-planted ratesum-compare-mutant ratesum-equiv ratesum-equiv-planted

# Copy the new unit with the planted difference
define ratesum_plant
	mkdir -p $(RATESUM_DIR)/planted
	sed '$(RATESUM_PLANT)' $(RATESUM_NEW) > $(RATESUM_DIR)/planted/slice_ratesum.sv
	@grep -q "11 - level" $(RATESUM_DIR)/planted/slice_ratesum.sv || { echo "ratesum: FAIL, the planted difference did not apply"; exit 1; }
endef

# Compare both units in the simulator
# Arguments: run folder, new unit. The old unit is renamed in a copy so that both elaborate side by side.
define ratesum_compare
	@test -f $(RATESUM_CELLS) || { echo "ratesum: FAIL, no gate cell model $(RATESUM_CELLS)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	sed 's/^module slice_ratesum\b/module slice_ratesum_2_0/' $(RATESUM_OLD) > $(1)/slice_ratesum_2_0.sv
	@grep -q "^module slice_ratesum_2_0" $(1)/slice_ratesum_2_0.sv || { echo "ratesum: FAIL, the old unit was not renamed"; exit 1; }
	printf '%s\n' $(RATESUM_TESTS)/compare_tb.sv $(1)/slice_ratesum_2_0.sv $(2) $(RATESUM_GATE) $(RATESUM_CELLS) > $(1)/files.f
	cd $(1) && { $(SIM_CMD) -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --cache cache \
	  --top compare_tb --seed $(RATESUM_SEED) -f files.f +seed=$(RATESUM_SEED); echo $$? > status; } 2>&1 | tee compare.log
endef

ratesum-compare: release21-sources release13-sources
	$(call ratesum_compare,$(RATESUM_DIR)/compare,$(RATESUM_NEW))
	@cd $(RATESUM_DIR)/compare && test "$$(cat status)" = 0 && grep -q "^compare_tb: PASS" compare.log || \
	  { echo "ratesum-compare: FAIL, exit $$(cat status), see $(RATESUM_DIR)/compare/compare.log"; exit 1; }
	@echo "ratesum-compare: PASS"

# The planted copy must fail on a mismatch, not on a bench that could not run
ratesum-compare-planted: release21-sources release13-sources
	$(ratesum_plant)
	$(call ratesum_compare,$(RATESUM_DIR)/compare_planted,$(RATESUM_DIR)/planted/slice_ratesum.sv)
	@cd $(RATESUM_DIR)/compare_planted && test "$$(cat status)" != 0 && grep -q "^compare_tb: FAIL" compare.log && \
	  grep "^compare_tb: first mismatch at cycle" compare.log > first_mismatch.txt || \
	  { echo "ratesum-compare-planted: FAIL, the planted copy was not caught, see $(RATESUM_DIR)/compare_planted/compare.log"; exit 1; }
	@echo "ratesum-compare-planted: PASS, planted copy caught, $$(sed 's/^compare_tb: //' $(RATESUM_DIR)/compare_planted/first_mismatch.txt)"

# The comparison must catch the mutant that survives the bench
ratesum-compare-mutant: release21-sources release13-sources
	mkdir -p $(RATESUM_DIR)/mutant
	sed "$(RATESUM_MUTANT)" $(RATESUM_NEW) > $(RATESUM_DIR)/mutant/slice_ratesum.sv
	@grep -q "6'b101111" $(RATESUM_DIR)/mutant/slice_ratesum.sv || { echo "ratesum: FAIL, the mutant did not apply"; exit 1; }
	$(call ratesum_compare,$(RATESUM_DIR)/compare_mutant,$(RATESUM_DIR)/mutant/slice_ratesum.sv)
	@cd $(RATESUM_DIR)/compare_mutant && test "$$(cat status)" != 0 && grep -q "^compare_tb: FAIL" compare.log && \
	  grep "^compare_tb: first mismatch at cycle" compare.log > first_mismatch.txt || \
	  { echo "ratesum-compare-mutant: FAIL, the mutant was not caught, see $(RATESUM_DIR)/compare_mutant/compare.log"; exit 1; }
	@echo "ratesum-compare-mutant: PASS, mutant caught, $$(sed 's/^compare_tb: //' $(RATESUM_DIR)/compare_mutant/first_mismatch.txt)"

# Prove the candidate against release 2.0 from reset
# Arguments: run folder, new unit. The candidate harness is synthesized and its netlist proved equal to its RTL
# first, because the checker takes an RTL reference as the golden design only. The sequential job then compares
# release 2.0's RTL with that netlist. Its exit code goes to status: 0 proof, 1 difference, 2 no answer.
define ratesum_equiv
	@test -n "$(RATESUM_LIBS)" || { echo "ratesum: FAIL, no Liberty files in $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cd $$(realpath $(1)) && $(SYNTH_EXE) ref --top ratesum_harness --unit-per-file --threads $(THREADS) \
	  $(addprefix --lib ,$(RATESUM_LIBS)) --findings inputs/golden.findings -o inputs/golden.v \
	  $(RATESUM_TESTS)/ratesum_harness.sv $(RATESUM_OLD) $(RATESUM_GATE) > golden_ref.log 2>&1
	cd $$(realpath $(1)) && $(SYNTH_EXE) ref --top ratesum_harness --unit-per-file --threads $(THREADS) \
	  $(addprefix --lib ,$(RATESUM_LIBS)) --findings inputs/reference.findings -o inputs/reference.v \
	  $(RATESUM_TESTS)/ratesum_harness.sv $(2) $(RATESUM_GATE) > reference.log 2>&1
	@cd $(1) && if grep -h -E "^(stop|x|undriven|full_case|parallel_case) " inputs/*.findings; then \
	  echo "ratesum: FAIL, the references leave values open"; exit 1; fi
	cd $$(realpath $(1)) && $(SYNTH_EXE) --top ratesum_harness $(addprefix --lib ,$(RATESUM_LIBS)) --threads $(THREADS) \
	  --same-polarity --registers keep --stages inputs/stages -o inputs/candidate.v \
	  $(RATESUM_TESTS)/ratesum_harness.sv $(2) $(RATESUM_GATE) > synth.log 2>&1
	sed -e "s|@LIBS@|$(RATESUM_LIB_LIST)|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(RATESUM_WALL_S)|' $(PROJECT_DIR)/tools/ratesum_synth_job.yaml > $(1)/synth_job.yaml
	sed -e "s|@LIBS@|$(RATESUM_LIB_LIST)|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(RATESUM_WALL_S)|' $(PROJECT_DIR)/tools/ratesum_reset_job.yaml > $(1)/reset_job.yaml
	@echo "ratesum: proving the candidate netlist equal to its RTL"
	@cd $$(realpath $(1)) && start=$$(date +%s); status=0; $(EQUIV_CMD) synth_job.yaml > synth_run.log 2>&1 || status=$$?; \
	  grep -E "Verdict|Found difference" synth_run.log; \
	  echo "synthesis proof exit $$status in $$(( $$(date +%s) - start )) s" | tee synth_result.txt; \
	  test $$status = 0 || { echo "ratesum: FAIL, the candidate netlist is not proved equal to its RTL"; exit 1; }
	@echo "ratesum: comparing release 2.0's unit with the candidate from reset, budget $(RATESUM_WALL_S) s"
	@cd $$(realpath $(1)) && start=$$(date +%s); status=0; $(EQUIV_CMD) reset_job.yaml > reset_run.log 2>&1 || status=$$?; \
	  grep -E "Verdict|Found difference|diagnosis" reset_run.log; echo $$status > status; \
	  echo "reset proof exit $$status in $$(( $$(date +%s) - start )) s" | tee result.txt
endef

ratesum-equiv: release21-sources release13-sources
	$(call ratesum_equiv,$(RATESUM_DIR)/equiv,$(RATESUM_NEW))
	@status=$$(cat $(RATESUM_DIR)/equiv/status); case $$status in \
	  0) echo "ratesum-equiv: PASS, proved equal from reset";; \
	  1) echo "ratesum-equiv: FAIL, difference found, trace in $(RATESUM_DIR)/equiv/difference.vcd"; exit 1;; \
	  2) echo "ratesum-equiv: FAIL, no answer within $(RATESUM_WALL_S) s"; exit 1;; \
	  *) echo "ratesum-equiv: FAIL, the checker could not run (exit $$status)"; exit 1;; esac

ratesum-equiv-planted: release21-sources release13-sources
	$(ratesum_plant)
	$(call ratesum_equiv,$(RATESUM_DIR)/equiv_planted,$(RATESUM_DIR)/planted/slice_ratesum.sv)
	@status=$$(cat $(RATESUM_DIR)/equiv_planted/status); case $$status in \
	  1) echo "ratesum-equiv-planted: PASS, difference found in the planted copy";; \
	  0) echo "ratesum-equiv-planted: FAIL, the planted copy was proved equal"; exit 1;; \
	  2) echo "ratesum-equiv-planted: FAIL, no answer within $(RATESUM_WALL_S) s"; exit 1;; \
	  *) echo "ratesum-equiv-planted: FAIL, the checker could not run (exit $$status)"; exit 1;; esac
