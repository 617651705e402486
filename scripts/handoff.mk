# HAND-OFF
# HANDOFF_SIGNOFF is the --out folder of the sign-off run on the database of
# HANDOFF_VARIANT. Both default to the sign-off build's own.
HANDOFF_VARIANT ?= $(or $(SIGNOFF_VARIANT),base)
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/asap7/bgu/$(HANDOFF_VARIANT)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_RUN ?=
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff$(BUILD_SUFFIX)
HANDOFF_CONFIG ?= $(CONFIG)

# The folder is assembled beside HANDOFF_DIR and replaces it only when every
# step has passed, so a failed run never leaves a hand-off that looks whole.
HANDOFF_STAGING = $(HANDOFF_DIR).partial

# Each word is a name in the hand-off and the file that it is copied from.
# Sign-off reads every mode once at each corner, and each reading is kept.
HANDOFF_FILES = \
  bgu.odb=$(HANDOFF_RESULTS)/6_final.odb \
  bgu.gds=$(HANDOFF_RESULTS)/6_final.gds \
  bgu.v=$(HANDOFF_RESULTS)/6_final.v \
  bgu.lef=$(HANDOFF_RESULTS)/bgu.lef \
  bgu_slow.lib=$(HANDOFF_RESULTS)/bgu_slow.lib \
  bgu_fast.lib=$(HANDOFF_RESULTS)/bgu_fast.lib \
  $(foreach corner,$(HANDOFF_CORNERS),bgu_$(corner).spef=$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),bgu_$(mode)_$(corner).sdc=$(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/effective.sdc)) \
  signoff_report.json=$(HANDOFF_SIGNOFF)/report.json

.PHONY: handoff

handoff:
	$(if $(strip $(HANDOFF_RUN)),,$(error handoff: HANDOFF_RUN must name the run, for example HANDOFF_RUN=R08))
	$(if $(strip $(HANDOFF_RESULTS)),,$(error handoff: HANDOFF_RESULTS names no flow results folder))
	$(if $(strip $(HANDOFF_SIGNOFF)),,$(error handoff: HANDOFF_SIGNOFF names no sign-off output folder))
	$(if $(strip $(HANDOFF_DIR)),,$(error handoff: HANDOFF_DIR names no folder))

	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  source=$${pair#*=}; \
	  if [ ! -s "$$source" ]; then echo "handoff: $$source is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: stopped, nothing was collected"; exit 1; fi

# An early run or one cut short by --only judges too little to hand off from.
	@python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  print("handoff: sign-off run %s gave SIGNOFF %s" % (report["name"], report["verdict"])); \
	  usable = report["verdict"] in ("PASS", "OPEN") and not report.get("early"); \
	  sys.exit(0 if usable else "handoff: only a whole sign-off run that passed or is open can be handed off")' \
	  $(HANDOFF_SIGNOFF)/report.json

	rm -rf $(HANDOFF_STAGING)
	mkdir -p $(HANDOFF_STAGING)
	@for pair in $(HANDOFF_FILES); do \
	  echo "cp $${pair#*=} $(HANDOFF_STAGING)/$${pair%%=*}"; \
	  cp "$${pair#*=}" "$(HANDOFF_STAGING)/$${pair%%=*}" || exit 1; \
	done

	@commit=$$(git -C $(PROJECT_DIR) rev-parse HEAD) || exit 1; \
	changes=$$(git -C $(PROJECT_DIR) status --porcelain) || exit 1; \
	if [ -z "$$changes" ]; then tree="clean"; \
	else tree="not clean, $$(printf '%s\n' "$$changes" | wc -l) paths differ from the commit"; fi; \
	verdict=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"], "SIGNOFF", report["verdict"])' \
	  $(HANDOFF_STAGING)/signoff_report.json) || exit 1; \
	{ \
	  echo "design   bgu"; \
	  echo "config   $(HANDOFF_CONFIG)"; \
	  echo "run      $(HANDOFF_RUN)"; \
	  echo "variant  $(HANDOFF_VARIANT)"; \
	  echo "commit   $$commit ($$tree)"; \
	  echo "flow     $$(realpath -s --relative-base=$(PROJECT_DIR) $(HANDOFF_RESULTS))"; \
	  echo "signoff  $$(realpath -s --relative-base=$(PROJECT_DIR) $(HANDOFF_SIGNOFF)) ($$verdict)"; \
	  echo; \
	  printf '%-22s %-64s  %s\n' file sha256 source; \
	  for pair in $(HANDOFF_FILES); do \
	    name=$${pair%%=*}; \
	    digest=$$(sha256sum "$(HANDOFF_STAGING)/$$name") || exit 1; \
	    digest=$${digest%% *}; \
	    printf '%-22s %-64s  %s\n' "$$name" "$$digest" "$$(realpath -s --relative-base=$(PROJECT_DIR) $${pair#*=})"; \
	  done; \
	} > $(HANDOFF_STAGING)/manifest.txt

# The database and the GDS must be the very files that the sign-off run
# read. This catches one variant's database beside another variant's run,
# and a database rewritten after sign-off.
	@for file in bgu.odb bgu.gds; do \
	  line=$$(grep "^$$file " $(HANDOFF_STAGING)/manifest.txt) || exit 1; \
	  python3 -c 'import json, sys; \
	    inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    digest, path = sys.argv[3], sys.argv[4]; \
	    sys.exit(0 if inputs.get(path) == digest else "handoff: the sign-off run did not read %s as it is now" % path)' \
	    $(HANDOFF_STAGING)/signoff_report.json $$line || exit 1; \
	done

	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGING) $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/manifest.txt
