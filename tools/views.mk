# Hand-off views on the router

VIEWS_THREADS := 4

# Write a corner's timing model from a routed database and the corner's SPEF in an output folder, with the abstract and netlists too when the fourth argument is 1, and the log in a fifth folder
define view_model
VIEWS_STEP=model VIEWS_DATABASE=$(1) VIEWS_OUT=$(2) VIEWS_CORNER=$(3) VIEWS_ABSTRACT=$(4) KIT_DIR=$(abspath $(KIT_DIR)) VIEWS_TIMER=tools/views_timer.tcl \
  $(PNR_TOOL) -no_splash -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(5)/$(3).log 2>&1 || { tail -20 $(5)/$(3).log; exit 1; }
grep '^views:' $(5)/$(3).log
endef
