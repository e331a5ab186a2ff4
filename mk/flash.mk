FLASH_OUT := $(BUILD)/flash
FLASH_ROUTED := $(BUILD)/flow
FLASH_SEED ?= $(shell cat constraints/seed)
FLASH_WAVEFORM ?= $(FLASH_ROUTED)/waveform/seed-$(FLASH_SEED)/snowpack.config
FLASH_GOLDEN ?= $(FLASH_ROUTED)/waveform-golden/seed-$(FLASH_SEED)/snowpack.config

FLASH_PULSE ?= $(FLASH_ROUTED)/pulse/seed-$(FLASH_SEED)/snowpack.config

# an uncompressed image with its EBR contents is larger than a 2 MiB slot
FLASH_IMAGES = --waveform $(FLASH_WAVEFORM) --golden $(FLASH_GOLDEN) --pulse $(FLASH_PULSE) --compress

.PHONY: flash

$(FLASH_OUT)/snowpack_flash.bin: $(FLASH_WAVEFORM) $(FLASH_GOLDEN) $(FLASH_PULSE) tools/flash_image.py
	$(PYTHON) tools/flash_image.py assemble $(FLASH_IMAGES) --output $@

flash: $(FLASH_OUT)/snowpack_flash.bin
	$(PYTHON) tools/flash_image.py check $< $(FLASH_IMAGES) | tee $(FLASH_OUT)/check.txt; exit $${PIPESTATUS[0]}

# nextpnr writes the textual configuration in the place and route run of each image
$(FLASH_ROUTED)/%/snowpack.config:
	@echo "$@ is missing: run make pnr for that image (make pnr VARIANT=waveform GOLDEN=1 for the golden image)" >&2
	@exit 1
