# keep the default goal of a makefile that includes this one
model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

model_check = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh model/check_model.sh
messages_model = model/fdb_messages.m
pipe_model = model/fdb_bank_pipe.m

# Three ports are needed for the blocked-head case. To stay within five
# minutes they send no lookups, write whole words, and head waits are not
# bounded.
three_ports = -s PORT_COUNT=3 -s LOOKUP_KINDS=0 -s MASK_KINDS=1 -s WAIT_LIMIT=0

model_runs := \
  messages \
  messages-credit-ignored \
  messages-reads-ignore-waits \
  messages-writes-pass-writes \
  messages-write-unanswered \
  messages-credit-twice \
  messages-lookup-answered-twice \
  messages-no-tag-compare \
  messages-write-credit-lost \
  messages-waits-kept \
  messages-writes-never-granted \
  pipe \
  pipe-shared-sram \
  pipe-three-ports \
  pipe-no-forwarding \
  pipe-no-forwarding-writes-only \
  pipe-no-same-word-rule \
  pipe-no-same-word-rule-oldest-first \
  pipe-three-ports-no-same-word-rule \
  pipe-no-writeback-stall \
  pipe-wait-limit-5

.PHONY: model model-arbiter model-arbiter-self-test model-arbiter-self-test-posted \
  $(addprefix model-,$(model_runs))

model: $(addprefix model-,$(model_runs)) model-arbiter

# protocol
model-messages:
	$(model_check) messages $(messages_model)
model-messages-credit-ignored:
	$(model_check) -s FAULT=1 -e "request without credit" messages_credit_ignored $(messages_model)
model-messages-reads-ignore-waits:
	$(model_check) -s FAULT=2 -e "read data" messages_reads_ignore_waits $(messages_model)
model-messages-writes-pass-writes:
	$(model_check) -s FAULT=3 -e "image follows arrival order" messages_writes_pass_writes $(messages_model)
model-messages-write-unanswered:
	$(model_check) -s FAULT=4 -e "response out of order" messages_write_unanswered $(messages_model)
model-messages-credit-twice:
	$(model_check) -s FAULT=5 -e "credit beyond queue depth" messages_credit_twice $(messages_model)
model-messages-lookup-answered-twice:
	$(model_check) -s FAULT=6 -e "response without request" messages_lookup_answered_twice $(messages_model)
model-messages-no-tag-compare:
	$(model_check) -s FAULT=7 -e "lookup hit" messages_no_tag_compare $(messages_model)
model-messages-write-credit-lost:
	$(model_check) -s FAULT=8 -e "deadlock" messages_write_credit_lost $(messages_model)
model-messages-waits-kept:
	$(model_check) -s FAULT=9 -e "deadlock" messages_waits_kept $(messages_model)
model-messages-writes-never-granted:
	$(model_check) -s FAULT=10 -r "--deadlock-detection off" -e 'liveness property "requests drain" violated' messages_writes_never_granted $(messages_model)

# bank pipeline
model-pipe:
	$(model_check) pipe $(pipe_model)
model-pipe-shared-sram:
	$(model_check) -s SHARED_SRAM=true pipe_shared_sram $(pipe_model)
model-pipe-three-ports:
	$(model_check) $(three_ports) pipe_three_ports $(pipe_model)
model-pipe-no-forwarding:
	$(model_check) -s FORWARDING=false -e "read data" pipe_no_forwarding $(pipe_model)
model-pipe-no-forwarding-writes-only:
	$(model_check) -s FORWARDING=false -s READ_KINDS=0 -e "image follows arrival order" pipe_no_forwarding_writes_only $(pipe_model)
model-pipe-no-same-word-rule:
	$(model_check) -s SAME_WORD_RULE=false -e "same-word access out of arrival order" pipe_no_same_word_rule $(pipe_model)
# Two requesters cannot produce the blocked-head case, so without the read
# priority this passes even with the same-word rule off.
model-pipe-no-same-word-rule-oldest-first:
	$(model_check) -s SAME_WORD_RULE=false -s READS_FIRST=false pipe_no_same_word_rule_oldest_first $(pipe_model)
model-pipe-three-ports-no-same-word-rule:
	$(model_check) $(three_ports) -s SAME_WORD_RULE=false -s READS_FIRST=false -e "same-word access out of arrival order" pipe_three_ports_no_same_word_rule $(pipe_model)
model-pipe-no-writeback-stall:
	$(model_check) -s WRITEBACK_STALL=false -e "image SRAM read and write-back at one edge" pipe_no_writeback_stall $(pipe_model)
model-pipe-wait-limit-5:
	$(model_check) -s WAIT_LIMIT=5 -e "queue head waits beyond the limit" pipe_wait_limit_5 $(pipe_model)

# arbiter cycle model
model-arbiter-self-test:
	python3 model/arbiter_model.py --self-test
model-arbiter-self-test-posted:
	! python3 model/arbiter_model.py --self-test --posted-writeback
model-arbiter: model-arbiter-self-test model-arbiter-self-test-posted
	mkdir -p $(MODEL_BUILD)
	python3 model/arbiter_model.py > $(MODEL_BUILD)/arbiter.txt
	python3 model/arbiter_model.py --posted-writeback > $(MODEL_BUILD)/arbiter_posted.txt
	cat $(MODEL_BUILD)/arbiter.txt $(MODEL_BUILD)/arbiter_posted.txt

.DEFAULT_GOAL := $(model_default_goal)
