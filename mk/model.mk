MODEL_BUILD := $(BUILD)/model
MODEL_SOURCE := model/murphi
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) $(MODEL_SOURCE)/run.sh

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)

# variants, each differing from its model in one constant
	sed 's/^  entries: 1;/  entries: 2;/' $(MODEL_SOURCE)/bridge.m > $(MODEL_BUILD)/bridge_equal.m
	sed 's/^  old_rule: false;/  old_rule: true;/' $(MODEL_SOURCE)/bridge.m > $(MODEL_BUILD)/bridge_old.m
	sed 's/^  skip_record: true;/  skip_record: false;/' $(MODEL_SOURCE)/dma.m > $(MODEL_BUILD)/dma_old.m
	! cmp -s $(MODEL_SOURCE)/bridge.m $(MODEL_BUILD)/bridge_equal.m
	! cmp -s $(MODEL_SOURCE)/bridge.m $(MODEL_BUILD)/bridge_old.m
	! cmp -s $(MODEL_SOURCE)/dma.m $(MODEL_BUILD)/dma_old.m

# models that must hold
	$(MODEL_RUN) bridge $(MODEL_SOURCE)/bridge.m pass stuck
	$(MODEL_RUN) bridge_equal $(MODEL_BUILD)/bridge_equal.m pass stuck
	$(MODEL_RUN) dma $(MODEL_SOURCE)/dma.m pass stuttering

# old rules that must fail
	$(MODEL_RUN) bridge_old $(MODEL_BUILD)/bridge_old.m fail stuck "request executed twice"
	$(MODEL_RUN) dma_old $(MODEL_BUILD)/dma_old.m fail stuttering "reader met a word never written"
