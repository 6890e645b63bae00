# Tool commands and options

# Threads, the same in every call
THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_EFFORT := medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
                  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --top $(DESIGN) --threads $(THREADS) --remove-port scan_out \
            $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS))
# Messages of synthesis that mean a constraint failed or matched nothing
SYNTH_SDC_FAULTS := SDC-001|SDC-002|SDC-003

# Layout
PNR := laypnr
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit
# The router's own commands, which the flow's scripts call as hooks
export PNR_HOOKS := tools/pnr_hooks.tcl
# Messages of the timer that mean a constraint matched nothing
PNR_SDC_FAULTS := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Simulation
SIM := poppy

# Equivalence
EQCHECK := eqcheck
EQCHECK_BUDGET_S := 3600
# Findings of the reference under which an x of the RTL may take any value in the netlist
EQCHECK_DONT_CARE := ^(x|undriven|full_case|parallel_case) 

# Equivalence of a placed database with its RTL: the reference from the RTL, the netlist from the database, and the
# checker's job, which wants real paths and its inputs one folder down. Arguments: database, RTL files, synthesis
# folder (for its register hints), output folder, and the ECO patches to apply to the database first, if any.
comma := ,
define EQUIV_RECIPE
@rm -rf $(4) && mkdir -p $(4)/in && cp -r $(3)/stages $(4)/in/stages
$(call timed,$(notdir $(4))_ref,$(SYNTH_REF) -o $(4)/in/ref.v --findings $(4)/in/ref.found $(2))
$(call timed,$(notdir $(4))_netlist,DB_IN=$(1) NETLIST_OUT=$(4)/in/net.v $(if $(5),ECO_PATCHES="$(5)") $(PNR_RUN) \
    tools/equiv/netlist.tcl)
@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(subst $() $(),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))'))|" \
    -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@GOLDEN_X@|$$(grep -qE '$(EQCHECK_DONT_CARE)' $(4)/in/ref.found && echo dont_care || echo free)|" \
    tools/equiv/$(DESIGN).yaml.in > $(4)/job.yaml
$(call timed,$(notdir $(4)),(cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml))
endef

# Equivalence of a routed database with a placed one, the step that the checker decides where the RTL against the
# routed netlist stays open. Arguments: placed database, the ECO patches to apply to it, routed database, output
# folder. EQUIV_NETLISTS_REGISTERS=paired pairs the registers one to one by name instead of searching a relation
# between them from the reset.
EQUIV_NETLISTS_REGISTERS ?= free
EQUIV_NETLISTS_JOB = tools/equiv/$(if $(filter paired,$(EQUIV_NETLISTS_REGISTERS)),netlists_paired,netlists).yaml.in
define EQUIV_NETLISTS_RECIPE
@rm -rf $(4) && mkdir -p $(4)/in
$(call timed,$(notdir $(4))_placed,DB_IN=$(1) NETLIST_OUT=$(4)/in/placed.v $(if $(2),ECO_PATCHES="$(2)") $(PNR_RUN) \
    tools/equiv/netlist.tcl)
$(call timed,$(notdir $(4))_netlist,DB_IN=$(3) NETLIST_OUT=$(4)/in/net.v $(PNR_RUN) tools/equiv/netlist.tcl)
@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(subst $() $(),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))'))|" \
    -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_NETLISTS_JOB) > $(4)/job.yaml
$(call timed,$(notdir $(4)),(cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml))
endef

# Pictures
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -no_init -threads $(THREADS) -exit

# Scan shift simulation, four-state from X, with the cell models' timing left out
SCAN_SIM_RUN = $(SIM) sim --top scan_shift_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) --threads $(THREADS) \
               --build-threads $(THREADS) --timescale 1ns/10ps -nospecify +incdir+$(SCAN_DIR) \
               $(addprefix -v ,$(SCAN_MODELS)) $(SCAN_NETLIST) tb/scan_shift_tb.sv

# Reset simulation of the RTL from an unknown state, four-state, with the kit's models of the clock gate and macros
RESET_X_SEED ?= 1
RESET_X_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v) \
                 $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                   RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
RESET_X_SIM_RUN = $(SIM) sim --top reset_x_tb --seed $(RESET_X_SEED) --threads $(THREADS) --build-threads $(THREADS) \
                  --timescale 1ns/1ps -nospecify $(addprefix -v ,$(RESET_X_MODELS)) $(RTL_FILES) tb/reset_x_tb.sv
