# Ilvaite-HRC formal proofs

FORMAL_DIR ?= build/formal
SBY = sby -f --link -j 1 --prefix $(FORMAL_DIR)/tapstore formal/tapstore.sby

.PHONY: prove

# Tap store request flags by k-induction, then a cover run that reaches every kind of operation.
# Each task has a call of its own, because sby 0.68 with -j 1 hangs in the second task of a call
# once the first has failed. sby exits non-zero on a failed, undecided or broken run.
prove:
	@mkdir -p $(FORMAL_DIR)
	$(SBY) prove
	$(SBY) cover
