ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
PERIOD_NS := 0.909
JOBS := 4

# Design files come from design.json once every file it lists exists, else the port-only stub.
DESIGN_FILES := $(shell cd $(ROOT) && python3 -c 'import json, os; f = json.load(open("design.json"))["files"]; print(" ".join("$(ROOT)/" + n for n in f) if f and all(os.path.exists(n) for n in f) else "")' 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(BUILD)/rre_stub.sv
endif
BENCH_FILES := tb/rre_ref_model.sv tb/rre_host_model.sv tb/rre_tb.sv
MODEL_FILES := $(wildcard $(ROOT)/tb/macros/*.sv) $(wildcard $(ROOT)/tb/cells/*.sv)

RUNS := $(shell cd $(ROOT) && python3 -c 'import json; print("|".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
ifeq ($(strip $(RUNS)),)
RUNS := +test=workload|+test=random +seed=1|+test=random +seed=2|+test=backpressure|+test=poison|+test=ecc|+test=registers|+test=reset_traffic +verilator+rand+reset+2 +verilator+seed+7|+test=reset_handshake +verilator+rand+reset+2 +verilator+seed+5|+test=short_packets|+test=tags|+test=workload_1p3us
endif

.PHONY: all build run clean

all: run

build: $(BUILD)/obj/Vrre_tb

$(BUILD)/obj/Vrre_tb: $(addprefix $(ROOT)/,$(BENCH_FILES)) $(DESIGN_FILES) $(MODEL_FILES)
	mkdir -p $(BUILD)/obj
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module rre_tb -j $(JOBS) --Mdir $(BUILD)/obj -o Vrre_tb \
	  $(MODEL_FILES) $(DESIGN_FILES) $(BENCH_FILES) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

# One line per run: verdict, seconds, name. Verilator's closing report is not part of the verdict.
run: build
	@mkdir -p $(BUILD)/logs
	@cd $(ROOT) && echo '$(RUNS)' | tr '|' '\n' | while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BUILD)/obj/Vrre_tb $$args +period_ns=$(PERIOD_NS) > $(BUILD)/logs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v -e '^- ' -e '^FIGURE ' $(BUILD)/logs/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BUILD)/logs/$$name.log; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-4s %6.1f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$name"; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/logs
