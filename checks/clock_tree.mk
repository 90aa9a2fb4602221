# Clock tree check on the routed database, and its failing case
# Included by the top Makefile after checks/signoff.mk, whose helpers it uses.

CLOCK_TREE_CORNERS := slow fast
CLOCK_TREE_LINES := (clock|clk_core|clk_ahb|CLOCK TREE)

# One session for each corner
clock_tree_check = status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
		( $(call layout_check,checks/clock_tree.tcl,$(1),$(2),clock_tree_$$corner.log,CHECK_CORNER=$$corner,$(CLOCK_TREE_LINES),CLOCK TREE PASS) ) || status=1; \
	done; \
	test $$status -eq 0

SIGNOFF_CHECKS += signoff-clock-tree
SIGNOFF_CASES += signoff-clock-tree-case
.PHONY: signoff-clock-tree signoff-clock-tree-case
signoff-clock-tree signoff-clock-tree-case: THREADS = $(SIGNOFF_THREADS)

signoff-clock-tree:
	@$(call clock_tree_check,$(SIGNOFF_DB),$(SIGNOFF_DIR)/clock_tree)

# Three delay cells in front of one register's clock pin, which must fail on skew alone
CLOCK_TREE_CASE_REGISTER = u_page_in.page_ready$$_DFF_P_
signoff-clock-tree-case:
	@folder=$(SIGNOFF_CASE_DIR)/clock_tree_late; rm -rf $$folder; mkdir -p $$folder; \
	$(call case_generate,CASE_DB=$(SIGNOFF_DB) CASE_OUT=$$folder/case.odb CASE_PIN='$(CLOCK_TREE_CASE_REGISTER)/CLK' CASE_CELLS=3,tests/cases/delay_insert.tcl,$$folder/generate.log,$@); \
	( $(call clock_tree_check,$$folder/case.odb,$$folder/check) ) && checked=pass || checked=fail; \
	rm -f $$folder/case.odb; \
	status=$$([ $$checked = fail ] && echo 0 || echo 1); \
	for corner in $(CLOCK_TREE_CORNERS); do \
		$(call one_miss,$$folder/check/clock_tree_$$corner.log,MISS clk_core: skew) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo '$@: failed on skew at every corner as it must'; \
	else \
		echo '$@: the check did not fail on skew alone at every corner'; exit 1; \
	fi
