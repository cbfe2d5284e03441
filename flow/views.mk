VIEWS_DIR ?= build/views
SIGNOFF_DIR ?= build/signoff/itp
VIEW_CORNERS = SS TT FF
STA = $(PIN) sta -no_init -exit -threads $(THREADS)

# each mode as NAME=SDC, the way the sign-off configuration lists them
VIEW_MODES := $(shell python3 -c 'import tomllib; modes = tomllib.load(open("signoff/itp.toml", "rb"))["mode"]; print(" ".join(mode["name"] + "=" + sdc for mode in modes for sdc in mode["sdc"]))' 2>/dev/null)

export VIEWS_DIR SIGNOFF_DIR VIEW_MODES

.PHONY: views check-views

# views of the signed-off block for chip integration; run after make signoff
views:
	@mkdir -p $(VIEWS_DIR)/logs
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/itp.gds
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/itp.v
	@for corner in $(VIEW_CORNERS); do \
	  cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS_DIR)/itp_$$corner.spef || exit 1; \
	done
	@for entry in $(VIEW_MODES); do \
	  cp $${entry#*=} $(VIEWS_DIR)/itp_$${entry%%=*}.sdc || exit 1; \
	done
	@$(STAGE) views_abstract $(VIEWS_DIR)/itp.lef "" flow/views_abstract.tcl $(TECH_DIR)/tech.tcl \
	  $(BUILD_DIR)/final.odb -- \
	  $(OPENROAD) flow/views_abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE) views_model_$$corner $(VIEWS_DIR)/itp_$$corner.lib "" flow/views_model.tcl $(TECH_DIR)/tech.tcl \
	    $(BUILD_DIR)/final.odb $(SIGNOFF_DIR)/parasitics/$$corner.spef $(SDC_FUNC) /opt/signoff/sdc.tcl -- \
	    env VIEW_CORNER=$$corner $(OPENROAD) flow/views_model.tcl || exit 1; \
	done
	@$(MAKE) --no-print-directory check-views

check-views:
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; \
	echo "views: checking $(VIEWS_DIR)"; \
	$(OPENROAD) flow/views_check.tcl > $(VIEWS_DIR)/logs/check.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(VIEWS_DIR)/logs/check.log || tail -n 5 $(VIEWS_DIR)/logs/check.log; \
	for corner in $(VIEW_CORNERS); do \
	  env VIEW_CORNER=$$corner $(STA) flow/views_check_corner.tcl > $(VIEWS_DIR)/logs/check_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(VIEWS_DIR)/logs/check_$$corner.log || tail -n 5 $(VIEWS_DIR)/logs/check_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "views: FAIL, logs in $(VIEWS_DIR)/logs"; exit 1; fi; \
	echo "views: PASS, every view of $(VIEWS_DIR) checked"
