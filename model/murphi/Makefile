# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

RUN = RUMUR=$(RUMUR) CC=$(CC) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) BUILD=$(BUILD) sh ./run_model.sh

.PHONY: all check-tool messages pipeline variants \
	messages-old-beat-rule messages-old-release messages-old-release-acknowledged \
	messages-no-acknowledge messages-inflight-to-rob pipeline-no-acknowledge pipeline-inflight-to-rob \
	pipeline-late-idle pipeline-no-settle clean

all: messages pipeline variants

check-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur not found: install the Debian package rumur"; exit 1; }

# models as specified
messages: check-tool
	@$(RUN) messages page_messages.m pass

pipeline: check-tool
	@$(RUN) pipeline page_pipeline.m pass

# earlier rules, each expected to fail with the error named
variants: messages-old-beat-rule messages-old-release messages-old-release-acknowledged messages-no-acknowledge \
	messages-inflight-to-rob pipeline-no-acknowledge pipeline-inflight-to-rob \
	pipeline-late-idle pipeline-no-settle

messages-old-beat-rule: check-tool
	@$(RUN) $@ page_messages.m deadlock OLD_BEAT_RULE=true SEGMENTS=4

messages-old-release: check-tool
	@$(RUN) $@ page_messages.m "request issued for a segment that is not resident" RELEASE_RULE=1

messages-old-release-acknowledged: check-tool
	@$(RUN) $@ page_messages.m deadlock RELEASE_RULE=3

messages-no-acknowledge: check-tool
	@$(RUN) $@ page_messages.m "read of a half that is being filled" RELEASE_RULE=2

messages-inflight-to-rob: check-tool
	@$(RUN) $@ page_messages.m "row position rebuilt from a refilled half" INFLIGHT_UNTIL_LANE=false

pipeline-no-acknowledge: check-tool
	@$(RUN) $@ page_pipeline.m "read of a half that is being filled" WAIT_FOR_IDLE=false

pipeline-inflight-to-rob: check-tool
	@$(RUN) $@ page_pipeline.m "row position rebuilt from a refilled half" INFLIGHT_UNTIL_LANE=false

pipeline-late-idle: check-tool
	@$(RUN) $@ page_pipeline.m "read of a half that is being filled" SETTLE_CYCLES=1 IDLE_EXTRA_STAGES=4

pipeline-no-settle: check-tool
	@$(RUN) $@ page_pipeline.m deadlock SETTLE_CYCLES=0

clean:
	rm -rf $(BUILD)
