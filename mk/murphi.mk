# Murphi ordering models, run outside CI

MURPHI_CHECK := bash model/murphi/check.sh

.PHONY: model model-faults

model:
	$(MURPHI_CHECK) sram_messages stuck pass
	$(MURPHI_CHECK) pipeline stuttering pass

# Each deliberate fault must give its counterexample.
model-faults:
	$(MURPHI_CHECK) sram_messages stuck "credits match the reads" RESET_MODE=SRAM_SIDE_ALONE
	$(MURPHI_CHECK) sram_messages stuck "response for an idle operation slot" RESET_MODE=CORE_SIDE_ALONE IGNORE_EPOCH=true
	$(MURPHI_CHECK) sram_messages stuck "response FIFO overflow" RESET_MODE=CORE_SIDE_ALONE
	$(MURPHI_CHECK) sram_messages stuck "read missed an earlier write" POSTED_WRITES=true
