# the functional assertion of the synchronized resets at every reset pin of a
# stage, at the slow corner (scripts/reset_assertion.py, flow/reset_timing.tcl)
# The final stage is timed on its extraction, an earlier one on placement
# estimates; RESET_SPEF names another extraction, or none with RESET_SPEF=.
# The judged report goes to reset_timing.txt, the session's own lines to
# reset_timing_session.txt.
RESET_STAGE ?= 10_final
RESET_SPEF ?= $(if $(filter 10_final,$(RESET_STAGE)),$(FLOW_BUILD)/10_final.spef)

.PHONY: reset-timing

reset-timing: $(FLOW_BUILD)/$(RESET_STAGE).odb
	$(FLOW_ENV) $(PYTHON) scripts/reset_assertion.py --run '$(PNR)' --build $(FLOW_BUILD) --stage $(RESET_STAGE) \
	  --sdc $(SDC) $(if $(RESET_SPEF),--spef $(RESET_SPEF)) --save $(FLOW_BUILD)/reset_timing_session.txt \
	  > $(FLOW_BUILD)/reset_timing.txt; \
	  status=$$?; cat $(FLOW_BUILD)/reset_timing.txt; exit $$status
