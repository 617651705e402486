BLOCK_ODB ?= $(FLOW_WORK)/results/asap7/bgu/base/6_final.odb
BLOCK_CORNERS ?= SS FF
BLOCK_WORK ?= $(FLOW_WORK)/check-block
BLOCK_CHECK := FLOW_HOME=$(FLOW_HOME) BLOCK_CONFIG=$(FLOW_CONFIG) openroad -no_init -exit $(PROJECT_DIR)/scripts/check_block.tcl

.PHONY: check-block check-block-fail

# Each corner is timed in a session of its own. Both corners run even when
# the first one fails. A placed or clock-tree database is checked with
# BLOCK_ROUTED=0 in the environment, which leaves the routing layers
# unchecked.
check-block:
	mkdir -p $(BLOCK_WORK)
	@status=0; for corner in $(BLOCK_CORNERS); do \
	  BLOCK_ODB=$(BLOCK_ODB) BLOCK_CORNER=$$corner BLOCK_WORK=$(BLOCK_WORK) $(BLOCK_CHECK) || status=1; \
	done; exit $$status

# The check must reject a copy of the database with 30% SLVT cells, a die
# one site wider and a signal wire on M8, and name each of the three.
BLOCK_BAD := $(BLOCK_WORK)/fail
check-block-fail:
	mkdir -p $(BLOCK_BAD)
	BLOCK_ODB=$(BLOCK_ODB) BLOCK_BAD_ODB=$(BLOCK_BAD)/spoiled.odb \
	  openroad -no_init -exit $(PROJECT_DIR)/scripts/spoil_block.tcl
	@status=0; BLOCK_ODB=$(BLOCK_BAD)/spoiled.odb BLOCK_CORNER=SS BLOCK_WORK=$(BLOCK_BAD) \
	  $(BLOCK_CHECK) > $(BLOCK_BAD)/check.log 2>&1 || status=$$?; \
	sed -n '/^item /,$$p' $(BLOCK_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-block-fail: the spoiled database passed"; exit 1; fi; \
	for item in 'die outline' 'SLVT share' 'signal nets above M7'; do \
	  grep -q "^$$item .* FAIL$$" $(BLOCK_BAD)/check.log || { echo "check-block-fail: '$$item' was not rejected"; exit 1; }; \
	done; \
	echo "check-block-fail: die outline, SLVT share and M8 wire were rejected"

# Release 1.0's routed database, judged with the grade's configuration. Its
# latest clk pin (355.9 ps at SS in R17) is over the grade's insertion bar of
# 348 ps, so the check must fail on exactly that row, which it would pass if
# it read release 1.0's constraints.
GRADE_FAIL_ODB ?= $(PROJECT_DIR)/build/flow/results/asap7/bgu/eco/6_final.odb
GRADE_FAIL_WORK := $(PROJECT_DIR)/build/check-block-grade-fail

.PHONY: check-block-grade-fail

check-block-grade-fail:
	mkdir -p $(GRADE_FAIL_WORK)
	@status=0; BLOCK_ODB=$(GRADE_FAIL_ODB) BLOCK_CORNER=SS BLOCK_WORK=$(GRADE_FAIL_WORK) FLOW_HOME=$(FLOW_HOME) \
	  BLOCK_CONFIG=$(PROJECT_DIR)/flow/config_fast.mk openroad -no_init -exit $(PROJECT_DIR)/scripts/check_block.tcl \
	  > $(GRADE_FAIL_WORK)/check.log 2>&1 || status=$$?; \
	sed -n '/^item /,$$p' $(GRADE_FAIL_WORK)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-block-grade-fail: release 1.0's database passed the grade's bars"; exit 1; fi; \
	grep -q '^constraints .* clk 870 ps' $(GRADE_FAIL_WORK)/check.log || { echo "check-block-grade-fail: the grade's period was not read"; exit 1; }; \
	grep -q '^clk insertion min/mean/max (ps) *max at most 348.0 .* FAIL$$' $(GRADE_FAIL_WORK)/check.log \
	  || { echo "check-block-grade-fail: the insertion was not rejected"; exit 1; }; \
	if grep -E '^[a-z].* FAIL$$' $(GRADE_FAIL_WORK)/check.log | grep -v -E '^(clk insertion|check-block:)'; then \
	  echo "check-block-grade-fail: other rows failed too"; exit 1; fi; \
	echo "check-block-grade-fail: release 1.0's tree was rejected at the grade's insertion bar"
