# SPEED GRADES
# One set of sources and one SDC per level serve two speed grades (plan, section Derivative: 1 GHz grade):
# release 1.2's, named base here, with the core clock at 850 MHz, and ghz at 1 GHz. A flow variant whose
# name starts with ghz belongs to the grade ghz, every other variant to base. The SDCs take the grade's
# settings from these variables, as Tcl globals or from the environment, and fail without them; the
# sign-off configurations give the same figures in each mode's vars.
#
# TSD_CORE_PERIOD_PS      core_clk's period in func, in ps
# TSD_SLICE_INPUT_PS      partition budget outside the slice in func, inputs but the scan inputs
# TSD_SLICE_SCAN_INPUT_PS partition budget outside the slice in func, scan_in[*], which come from the top edge
# TSD_SLICE_OUTPUT_PS     partition budget outside the slice in func, outputs
# (Partition budgets)
GRADE_SETTINGS = TSD_CORE_PERIOD_PS TSD_SLICE_INPUT_PS TSD_SLICE_SCAN_INPUT_PS TSD_SLICE_OUTPUT_PS

GRADE.base.TSD_CORE_PERIOD_PS = 1176
GRADE.base.TSD_SLICE_INPUT_PS = 800
GRADE.base.TSD_SLICE_SCAN_INPUT_PS = 800
GRADE.base.TSD_SLICE_OUTPUT_PS = 800

GRADE.ghz.TSD_CORE_PERIOD_PS = 1000
GRADE.ghz.TSD_SLICE_INPUT_PS = 700
GRADE.ghz.TSD_SLICE_SCAN_INPUT_PS = 800
GRADE.ghz.TSD_SLICE_OUTPUT_PS = 700

# $(call grade_of,VARIANT...) is ghz if any of the variants belongs to it, else base.
grade_of = $(if $(filter ghz%,$(1)),ghz,base)
# $(call grade_env,GRADE) is the grade's settings as VAR=value words, for a command's environment.
grade_env = $(foreach setting,$(GRADE_SETTINGS),$(setting)=$(GRADE.$(1).$(setting)))
