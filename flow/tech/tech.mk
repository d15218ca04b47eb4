# Technology set-up

TECH_DIR ?= build/tech

$(TECH_DIR)/tech.mk: flow/tech/make_tech.py
	python3 flow/tech/make_tech.py --out $(TECH_DIR)

.PHONY: tech
tech: $(TECH_DIR)/tech.mk
