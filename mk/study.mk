STUDY_RATE := build/study/rate

.PHONY: rate-study

# sustained command rate against the backend's completion delay, on the revision 1.2 sources
rate-study: rev12-src
	@mkdir -p $(STUDY_RATE)
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --Mdir $(STUDY_RATE)/obj --top-module rate_tb -o rate_tb tests/unit/ICGx1_ASAP7_75t_R.sv \
	  $(shell jq -r '.macros[] | "model/" + . + ".v"' $(REV12_JSON)) $(REV12_RTL) tests/study/rate_tb.sv \
	  > $(STUDY_RATE)/build.log 2>&1 || { tail -20 $(STUDY_RATE)/build.log; echo "rate study: build failed"; exit 1; }
	tests/study/run_rate.sh $(STUDY_RATE)/obj/rate_tb $(STUDY_RATE)
