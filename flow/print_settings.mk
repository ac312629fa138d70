# Read after flow/config.mk: the settings as they resolve for the outline,
# one export line each, or one setting's value alone.
MAKE_OWN = .DEFAULT_GOAL CURDIR MAKEFILE_LIST MAKEFLAGS SHELL

.PHONY: print-settings print-setting
print-settings:
	@:$(foreach name,$(filter-out $(MAKE_OWN),$(sort $(.VARIABLES))),$(if $(filter file,$(origin $(name))),$(info export $(name) = $($(name)))))

print-setting:
	@:$(if $(filter file,$(origin $(SETTING))),$(info $($(SETTING))),$(error no setting $(SETTING)))
