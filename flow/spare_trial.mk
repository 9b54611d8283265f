# SPARE LEVEL TRIAL
# One spare XOR2 put on a register's data input in a copy of the finished check partition, routed,
# extracted and timed at SS (flow/spare_trial.tcl). The target writes only build/spare_trial and builds
# no database of the flow: a missing one fails it.
.PHONY: spare_trial

SPARE_TRIAL := build/spare_trial
SPARE_TRIAL_FROM ?= build/check_partition
SPARE_TRIAL_SESSION = openroad -no_init -no_splash -exit

# The route runs on eight threads, at most three sessions: one that stops with DRT-1231 names its cell in
# trial.destroy, whose wires the next session destroys first.
spare_trial:
	@for file in finish.odb eco.spef; do \
		if [ ! -f $(SPARE_TRIAL_FROM)/$$file ]; then echo "spare_trial: no $(SPARE_TRIAL_FROM)/$$file"; exit 1; fi; \
	done
	rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)/logs
	STEP=edit SOURCE_DIR=$(SPARE_TRIAL_FROM) $(SPARE_TRIAL_SESSION) -threads 4 -log $(SPARE_TRIAL)/logs/edit.log \
		flow/spare_trial.tcl
	for attempt in 1 2 3; do \
		if STEP=route $(SPARE_TRIAL_SESSION) -threads 8 -log $(SPARE_TRIAL)/logs/route.$$attempt.log \
			flow/spare_trial.tcl; then break; fi; \
		if [ $$attempt = 3 ] || [ ! -f $(SPARE_TRIAL)/trial.destroy ]; then exit 1; fi; \
	done
	LEVEL=spare_trial STAGE=trial SPEF=$(SPARE_TRIAL)/trial.spef $(SPARE_TRIAL_SESSION) -threads 4 \
		-log $(SPARE_TRIAL)/logs/extract.log flow/partition/extract.tcl
	STEP=time $(SPARE_TRIAL_SESSION) -threads 4 -log $(SPARE_TRIAL)/logs/time.log flow/spare_trial.tcl
	@sed -n '/^figure/,/^$$/p' $(SPARE_TRIAL)/trial.rpt
	@head -1 $(SPARE_TRIAL)/trial.rpt
