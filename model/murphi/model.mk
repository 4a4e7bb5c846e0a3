# Protocol models of the merge and the history loop, checked with rumur

MURPHI_BUILD := build/murphi
MURPHI_THREADS ?= 3
MURPHI_LIMIT ?= 300

# Each rejected rule, put back, must be refuted with its own error
MURPHI_FAULTS := \
  merge:1:event_written_ahead_of_an_earlier_one \
  merge:2:event_written_ahead_of_an_earlier_one \
  merge:3:event_written_ahead_of_an_earlier_one \
  merge:4:write_from_an_empty_holding_register \
  history:1:fit_read_a_sample_without_the_previous_pulse \
  history:2:port_B_wrote_the_row_that_port_A_reads \
  history:3:fit_read_a_sample_without_the_previous_pulse \
  history:4:fit_read_a_sample_without_the_previous_pulse \
  history:5:onset_inside_the_window_found_after_its_dispatch \
  history:6:new_sample_overwrote_one_that_is_still_needed

.PHONY: model model-merge model-history model-faults

model: model-merge model-history model-faults

model-merge model-history: model-%:
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --pack-state off --output $(MURPHI_BUILD)/$*.c model/murphi/$*.m
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 \
	  || { tail -60 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MURPHI_BUILD)/$*.log

model-faults:
	mkdir -p $(MURPHI_BUILD)
	set -e; for case in $(MURPHI_FAULTS); do \
	  name=$${case%%:*}; rest=$${case#*:}; fault=$${rest%%:*}; \
	  message=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(MURPHI_BUILD)/$${name}_fault$$fault; \
	  sed "s/^  FAULT : 0;/  FAULT : $$fault;/" model/murphi/$$name.m > $$base.m; \
	  grep -q "^  FAULT : $$fault;" $$base.m; \
	  rumur --quiet --threads $(MURPHI_THREADS) --pack-state off --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  if timeout $(MURPHI_LIMIT) $$base > $$base.log 2>&1; then \
	    echo "$$name fault $$fault was not refuted"; exit 1; \
	  fi; \
	  grep -q "$$message" $$base.log \
	    || { echo "$$name fault $$fault failed for another reason"; tail -40 $$base.log; exit 1; }; \
	  echo "$$name fault $$fault refuted: $$message"; \
	done
