# Technology set-up

TECH_DIR ?= build/tech

# Files whose content is unchanged keep their dates, so that no stage reruns for them
$(TECH_DIR)/tech.mk: flow/tech/make_tech.py flow/tech/layer_rc_fit.json flow/tech/stage_margins.json
	rm -rf $(TECH_DIR).new
	python3 flow/tech/make_tech.py --out $(TECH_DIR).new --dest $(TECH_DIR)
	mkdir -p $(TECH_DIR)
	for file in $(TECH_DIR).new/*; do \
	  cmp -s $$file $(TECH_DIR)/$${file##*/} || cp $$file $(TECH_DIR)/; \
	done
	rm -rf $(TECH_DIR).new
	touch $@

.PHONY: tech
tech: $(TECH_DIR)/tech.mk
