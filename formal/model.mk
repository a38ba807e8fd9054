FORMAL_BUILD ?= build/formal
FORMAL_THREADS ?= 4

# the message model runs in two halves, because all four disturbances together run past five minutes
.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "make model needs rumur (apt-get install rumur)" >&2; exit 2; }
	FORMAL_BUILD=$(FORMAL_BUILD) FORMAL_THREADS=$(FORMAL_THREADS) formal/run_model.sh formal/wsq_messages.m messages_fill CHAN_RESETS=0 FAILURES=0
	FORMAL_BUILD=$(FORMAL_BUILD) FORMAL_THREADS=$(FORMAL_THREADS) formal/run_model.sh formal/wsq_messages.m messages_channel FAB_RESETS=0 CORE_RESETS=0
	FORMAL_BUILD=$(FORMAL_BUILD) FORMAL_THREADS=$(FORMAL_THREADS) formal/run_model.sh formal/wsq_pass_select.m pass_select
