export DESIGN_NAME = obb
export DESIGN_NICKNAME = obb
export PLATFORM = asap7

export VERILOG_FILES = $(OBB_VERILOG_FILES)
export SDC_FILE = $(OBB_ROOT)/constraints/obb_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(OBB_ROOT)/flow/synth.tcl
export SYNTH_CLOCK_GATES = 1
export SKIP_REPORT_METRICS = 1
