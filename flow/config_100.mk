# the 100 MHz grade: release 1.x's flow settings, with synthesis mapped for the grade's 10.0 ns clock
include $(dir $(DESIGN_CONFIG))config.mk

# the grade's make targets pass the period to every stage, and its constraints read it there
ifneq ($(CORE_PERIOD_NS),10.0)
$(error the 100 MHz grade runs with CORE_PERIOD_NS=10.0 (make g100-TARGET), not "$(CORE_PERIOD_NS)")
endif
export ABC_CLOCK_PERIOD_IN_PS = 10000

# the settings of the grade's stage scripts
include $(dir $(DESIGN_CONFIG))stages_100.mk
