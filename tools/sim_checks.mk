# SIMULATOR COMMANDS OF THE SCAN SHIFT AND FOUR-STATE CHECKS
# The simulator starts every variable unknown, so four states need no option. The kit's cell
# models run without their timing blocks.
# One thread simulates and the rest compile, because the top's shift ran faster so (70 s against
# 99 s on four threads), its time going into builds of the netlist.
SIM_CHECK_FLAGS := -nospecify --threads 1 --build-threads $(THREADS)

# $(call simulate,TOP,FILE_LIST,LOG)
define simulate
	$(SIM) $(SIM_FLAGS) $(SIM_CHECK_FLAGS) --top $(1) -f $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef
