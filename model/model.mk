# Murphi models of the reorder buffer (model/README.rst), checked with rumur.
# Included by the top Makefile; paths are from the top of the work tree.
#
#   make model        the checks (about 10 s): both models as planned must
#                     pass, and the variants that show the hazards must fail
#   make model-wide   the same models at larger sizes (about 4 minutes)
#
# Each run leaves build/model/NAME.m (the variant), NAME.c, NAME (the
# verifier) and NAME.log (its output, with the counterexample trace if any).

# keep whatever goal the including Makefile had as its default
MODEL_SAVED_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_OUT     ?= build/model
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# model_run NAME SOURCE EXPECT [SED-EXPRESSION...]
# Copies SOURCE to $(MODEL_OUT)/NAME.m, applies each sed expression (each must
# change the file), generates and compiles the verifier and runs it.
# EXPECT pass: the verifier must report no error.  EXPECT fail: it must report
# an error with its trace.  Returns non-zero when the expectation is not met.
MODEL_RUN = model_run() { \
  n=$$1; src=$$2; want=$$3; shift 3; \
  out=$(MODEL_OUT)/$$n; \
  cp $$src $$out.m || return 1; \
  for e in "$$@"; do \
    cp $$out.m $$out.m.orig; sed -i "$$e" $$out.m; \
    if cmp -s $$out.m $$out.m.orig; then \
      echo "model $$n: variant '$$e' did not apply"; return 1; fi; \
  done; rm -f $$out.m.orig; \
  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$out.c $$out.m \
    || { echo "model $$n: rumur failed"; return 1; }; \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $$out $$out.c -lpthread \
    || { echo "model $$n: compile failed"; return 1; }; \
  ./$$out > $$out.log 2>&1; vrc=$$?; \
  summary=$$(grep -E 'states, .* rules fired' $$out.log | tr -d '\t'); \
  if [ $$want = pass ]; then \
    if [ $$vrc -eq 0 ] && grep -q 'No error found' $$out.log; then \
      echo "model $$n: PASS as required: $$summary"; return 0; fi; \
    echo "model $$n: FAILED, must pass: see $$out.log"; \
    grep -A2 -E 'following is the error trace|liveness property' $$out.log | grep -v '^\s*$$' | head -3; \
    return 1; \
  else \
    if [ $$vrc -ne 0 ] && grep -q 'error(s) found' $$out.log; then \
      msg=$$(grep -A2 -E 'following is the error trace|liveness property' $$out.log | grep -v -E '^\s*$$|following is' | head -1 | sed 's/^\s*//'); \
      echo "model $$n: fails as required: $$msg ($$summary)"; return 0; fi; \
    echo "model $$n: PASSED, must fail: see $$out.log"; return 1; \
  fi; \
}

ORD_MODE = s/^  L2_MODE:   0;/  L2_MODE:   $(1);/
SP_PLAN  = s/^  FIX_ALLOC_MASK: true;/  FIX_ALLOC_MASK: false;/

.PHONY: model model-wide

model:
	@mkdir -p $(MODEL_OUT)
	@$(MODEL_RUN); rc=0; \
	model_run ordering_b    model/ordering.m      pass || rc=1; \
	model_run ordering_a    model/ordering.m      fail '$(call ORD_MODE,1)' || rc=1; \
	model_run ordering_late model/ordering.m      fail '$(call ORD_MODE,2)' || rc=1; \
	model_run slot_pipeline model/slot_pipeline.m pass || rc=1; \
	model_run slot_pipeline_plan_text model/slot_pipeline.m fail '$(SP_PLAN)' || rc=1; \
	exit $$rc

model-wide:
	@mkdir -p $(MODEL_OUT)
	@$(MODEL_RUN); rc=0; \
	model_run ordering_b_wide model/ordering.m pass \
	  's/^  NTAGS:     4;/  NTAGS:     6;/' 's/^  CREDIT:    4;/  CREDIT:    6;/' \
	  's/^  NSLOTS:    4;/  NSLOTS:    6;/' 's/^  MAXPAGE:   2;/  MAXPAGE:   3;/' \
	  's/^  MAXRESETS: 2;/  MAXRESETS: 1;/' || rc=1; \
	model_run slot_pipeline_wide model/slot_pipeline.m pass \
	  's/^  NSLOTS:     3;/  NSLOTS:     4;/' || rc=1; \
	exit $$rc

.DEFAULT_GOAL := $(MODEL_SAVED_DEFAULT_GOAL)
