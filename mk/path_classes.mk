# The worst setup (SS) and hold (FF) endpoint of each endpoint class of a routed level in the
# functional mode, on the final database and the flow's extraction, one timer session a corner
# as sign-off times them. The level must have been built to its final stage; nothing is rebuilt.

PATH_CLASS_LEVELS := cpnc_bank cpnc
path_class_dir = $(BUILD)/$(1)/reports/path_classes
# the top reads the partition's abstract and the timing view of each corner
path_class_views_ss = $(BUILD)/cpnc_bank/views/cpnc_bank.lef $(BUILD)/cpnc_bank/views/cpnc_bank_ss.lib
path_class_views_ff = $(BUILD)/cpnc_bank/views/cpnc_bank.lef $(BUILD)/cpnc_bank/views/cpnc_bank_ff.lib

.PHONY: path-classes $(addprefix path-classes-,$(PATH_CLASS_LEVELS))

path-classes: $(addprefix path-classes-,$(PATH_CLASS_LEVELS))

$(addprefix path-classes-,$(PATH_CLASS_LEVELS)): path-classes-%:
	@for file in $(BUILD)/$*/final.odb $(BUILD)/$*/final.spef; do \
	  if [ ! -f $$file ]; then echo "path classes: $$file does not exist (make final-$*)"; exit 1; fi; \
	done
	@rm -rf $(call path_class_dir,$*)
	@mkdir -p $(call path_class_dir,$*) $(BUILD)/$*/logs
	@echo "path classes $*: setup at SS"
	@$(call layout_env,$*) FLOW_BANK_VIEWS="$(path_class_views_ss)" SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
	  FLOW_PATH_CHECK=setup FLOW_CLASS_DIR=$(call path_class_dir,$*) $(pnr_run) flow/path_classes.tcl \
	  > $(BUILD)/$*/logs/path_classes_setup.log 2>&1 || { tail -5 $(BUILD)/$*/logs/path_classes_setup.log; exit 1; }
	@echo "path classes $*: hold at FF"
	@$(call layout_env,$*) FLOW_LIBS="$(LIBS_FF)" FLOW_BANK_VIEWS="$(path_class_views_ff)" SIGNOFF_MODE=func \
	  SIGNOFF_ROLE=fast FLOW_PATH_CHECK=hold FLOW_CLASS_DIR=$(call path_class_dir,$*) $(pnr_run) flow/path_classes.tcl \
	  > $(BUILD)/$*/logs/path_classes_hold.log 2>&1 || { tail -5 $(BUILD)/$*/logs/path_classes_hold.log; exit 1; }
	@$(PYTHON) scripts/path_classes.py --level $* --reports $(call path_class_dir,$*) \
	  --source "$(BUILD)/$*/final.odb with $(BUILD)/$*/final.spef$(if $(filter cpnc,$*), and the partition's views)" \
	  --output $(BUILD)/$*/reports/path_classes.rpt

# The summary must fail on copies of the partition's reports, once with the scan class's setup
# endpoints taken out and once with a slack of its listing made unreadable.
PATH_CLASS_DEMO = $(BUILD)/path_classes_demo

.PHONY: path-classes-demo
path-classes-demo:
	@reports=$(call path_class_dir,cpnc_bank); \
	if [ ! -f $$reports/scan_setup_ends.rpt ]; then echo "path-classes-demo: make path-classes-cpnc_bank first"; exit 1; fi; \
	rm -rf $(PATH_CLASS_DEMO); mkdir -p $(PATH_CLASS_DEMO)/empty $(PATH_CLASS_DEMO)/unreadable; \
	cp $$reports/*.rpt $(PATH_CLASS_DEMO)/empty/; cp $$reports/*.rpt $(PATH_CLASS_DEMO)/unreadable/; \
	grep -v '(MET)\|(VIOLATED)' $$reports/scan_setup_ends.rpt > $(PATH_CLASS_DEMO)/empty/scan_setup_ends.rpt; \
	awk '!done && /\(MET\)$$/ { sub(/ -?[0-9.]+ \(MET\)$$/, " n/a (MET)"); done = 1 } { print }' \
	  $$reports/scan_setup_ends.rpt > $(PATH_CLASS_DEMO)/unreadable/scan_setup_ends.rpt; \
	for case in empty unreadable; do \
	  $(PYTHON) scripts/path_classes.py --level cpnc_bank --reports $(PATH_CLASS_DEMO)/$$case --source "a doctored copy" \
	    --output $(PATH_CLASS_DEMO)/$$case.rpt > /dev/null; status=$$?; \
	  grep '^FAIL' $(PATH_CLASS_DEMO)/$$case.rpt | sed "s/^/path-classes-demo: $$case: /"; \
	  if [ $$status -ne 1 ]; then echo "path-classes-demo: the summary passed the $$case copy"; exit 1; fi; \
	done; \
	echo "path-classes-demo: the summary fails on both doctored copies, as it must"
