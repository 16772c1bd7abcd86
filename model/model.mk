MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_BUILD ?= build/model
MODEL_RUN := bash model/run.sh $(MODEL_BUILD)

.PHONY: model model-tools model-link model-ot

model: model-tools
	rm -f $(MODEL_BUILD)/summary.txt
	$(MAKE) -f $(MODEL_MAKEFILE) -k model-link model-ot
	@cat $(MODEL_BUILD)/summary.txt

# rumur comes from the Debian archive
model-tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	@command -v rumur > /dev/null

model-link:
	$(MODEL_RUN) link model/link.m ""
	$(MODEL_RUN) link_responses model/link.m "SMLC_WINDOW=0 DIE_WINDOW=3 RETRIES=0"
	$(MODEL_RUN) link_faults model/link.m "ERRORS=2 RETRIES=0 RESETS=0 DEPTH=1"
	$(MODEL_RUN) link_duplex model/link.m "SMLC_WINDOW=1 DIE_WINDOW=1 RETRIES=0 RESETS=0 DEPTH=1"
	$(MODEL_RUN) link_status model/link.m "SEND_STATUS=true SHORT_PACKETS=true RESETS=0 RETRIES=0"
	$(MODEL_RUN) link_late model/link.m "LATE_TIMEOUTS=1 RETRIES=0 DEPTH=1"
	$(MODEL_RUN) link_idle model/link.m "SMLC_WINDOW=0 DIE_WINDOW=0 SEND_STATUS=true ERRORS=3 RETRIES=0"
	$(MODEL_RUN) link_window32 model/link.m "SMLC_WINDOW=4" "packet delivered twice or out of order"
	$(MODEL_RUN) link_four_copies model/link.m "COPIES=4" "data flit completed a run of copies"
	$(MODEL_RUN) link_plan_stop model/link.m "STRICT_STOP=false" "data flit acted on as a control flit"
	$(MODEL_RUN) link_no_echo model/link.m "RESET_ECHO=false" "stale packet delivered"
	$(MODEL_RUN) link_phy_drop model/link.m "PHY_DROP=true" "data flit taken at a packet boundary"
	$(MODEL_RUN) link_ack_order model/link.m "COVERED_ACK_DROP=false" "packet-accepted for a packet not in the window"
	$(MODEL_RUN) link_stale_retry model/link.m "STALE_DROP=false" "packet-retry for a packet not in the window"
	$(MODEL_RUN) link_no_repeat model/link.m "REPEAT_NOT_ACCEPTED=false STOPPED_REQUEST=false ERRORS=2 RETRIES=0 RESETS=0 DEPTH=1" "link drains"
	$(MODEL_RUN) link_late_latched model/link.m "LATE_TIMEOUTS=1 RETRIES=0 DEPTH=1 RESPONSE_AT_SEND=false" "freed a packet that was never delivered"
	$(MODEL_RUN) link_no_stopped_request model/link.m "SMLC_WINDOW=0 DIE_WINDOW=0 SEND_STATUS=true ERRORS=2 RETRIES=0 RESETS=0 STOPPED_REQUEST=false" "link drains"
	$(MODEL_RUN) link_slow_dropped model/link.m "SLOW_ANSWERS=true TAKE_LATE=false RESETS=0 RETRIES=0 DEPTH=1" "link drains"

model-ot:
	$(MODEL_RUN) ot model/ot_pipeline.m ""
	$(MODEL_RUN) ot_mixed model/ot_pipeline.m "IDS=1 WRITE_IDS=1 COPY_ENGINE=true"
	$(MODEL_RUN) ot_three model/ot_pipeline.m "ENTRIES=3 WRITE_IDS=2"
	$(MODEL_RUN) ot_five model/ot_pipeline.m "ENTRIES=5"
	$(MODEL_RUN) ot_no_retire_mask model/ot_pipeline.m "RETIRE_MASK=false" "table drains"
	$(MODEL_RUN) ot_no_previous_line model/ot_pipeline.m "PREVIOUS_LINE=false" "a head line is the oldest of its ID"
	$(MODEL_RUN) ot_no_tail_clear model/ot_pipeline.m "TAIL_CLEAR=false" "one tail per ID"
	$(MODEL_RUN) ot_plan_previous model/ot_pipeline.m "PREVIOUS_TAIL=false" "one tail per ID"
	$(MODEL_RUN) ot_no_chain model/ot_pipeline.m "DIE_CHAIN=false" "table drains"
	$(MODEL_RUN) ot_no_reserve model/ot_pipeline.m "IDS=1 WRITE_IDS=1 COPY_ENGINE=true RESERVE=false" "table drains"
