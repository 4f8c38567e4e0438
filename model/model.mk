# PROTOCOL MODELS
# Run outside CI, since the message model's three runs take about two minutes. A run that takes longer than
# 300 s fails, and so does a missing rumur or cc.
MODEL_DIR = build/murphi
MODEL_RUN = $(PYTHON) model/murphi/run_model.py --out $(MODEL_DIR) --threads 4 --limit 300
MESSAGE_MODEL = model/murphi/icm_message.m
BANK_MODEL = model/murphi/icm_bank_cycle.m
DEADLOCK = liveness property "every message granted and every credit back" violated

.PHONY: model model-bad

# The frozen design has no reserve, so its run must end in the deadlock the late change removes. So must a
# response that needs more than the reserve and its dedicated counts can cover.
model:
	$(MODEL_RUN) message_late_change $(MESSAGE_MODEL)
	$(MODEL_RUN) message_frozen $(MESSAGE_MODEL) --set LATE_CHANGE=false --expect '$(DEADLOCK)'
	$(MODEL_RUN) message_beyond_reserve $(MESSAGE_MODEL) --set BEYOND_RESERVE=true --expect '$(DEADLOCK)'
	$(MODEL_RUN) bank_errors $(BANK_MODEL) --set DEBIT_RUN=false
	$(MODEL_RUN) bank_descriptors $(BANK_MODEL)

# DAMAGED MODELS
# Each copy carries one fault, and the run passes only when the model reports it.
model-bad:
	$(MODEL_RUN) no_data_rule $(MESSAGE_MODEL) --label model-bad \
	  --replace '        data_ok := shared_data >= others_data + ask_data[p];' \
	            '        data_ok := ask_data[p] = 0 | shared_data >= ask_data[p];' \
	  --expect 'shared data pool lends more than it holds'
	$(MODEL_RUN) repay_lost $(MESSAGE_MODEL) --label model-bad \
	  --replace '  shared_header := shared_header + repaid_header[p];' '  shared_header := shared_header;' \
	  --expect 'invariant "shared pools conserve credits" failed'
	$(MODEL_RUN) restricted_counted $(MESSAGE_MODEL) --label model-bad \
	  --replace '          counted := alone[q] & bank[q] < bank[p] & !restricted[q];' \
	            '          counted := alone[q] & bank[q] < bank[p];' \
	  --replace '    alone[p] := !LATE_CHANGE' '    alone[p] := true' \
	  --expect '$(DEADLOCK)'
	$(MODEL_RUN) restricted_lower_only $(MESSAGE_MODEL) --label model-bad \
	  --replace '          counted := q != p & alone[q] & (bank[q] < bank[p] | !restricted[q]);' \
	            '          counted := q != p & alone[q] & bank[q] < bank[p];' \
	  --expect 'pool lends more than it holds'
	$(MODEL_RUN) no_history2 $(BANK_MODEL) --label model-bad --set DEBIT_RUN=false \
	  --replace 'history1_op.valid & history1_op.word = read_op.word;' 'false;' \
	  --expect 'forwarding selects differ from the ops of the last four cycles'
	$(MODEL_RUN) no_invert_stall $(BANK_MODEL) --label model-bad --set DEBIT_RUN=false --set INVERT_STALL=0 \
	  --expect 'differ'
	$(MODEL_RUN) no_near_shadow $(BANK_MODEL) --label model-bad \
	  --replace '                     | (match_result & result_denied);' ';' \
	  --expect 'shadow differs from the sequential rule'
