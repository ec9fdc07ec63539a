# ============================================================================
# buffers.mk  Buffers and inverters of the top by cause
# ============================================================================

BUFFER_LEVEL  ?= $(BUILD)/lbp_top
BUFFER_OUT    ?= $(BUILD)/lbp_top/checks/buffers
BUFFER_STAGES := place cts route

# Earlier databases of the same build, whose creation numbers tell which
# step made a cell
buffer_place_dbs = preplace=$(BUFFER_LEVEL)/place/preplace.odb \
                   global_place=$(BUFFER_LEVEL)/place/global.odb \
                   place_repair=$(BUFFER_LEVEL)/place/detail.odb
buffer_cts_dbs   = $(buffer_place_dbs) place_setup=$(BUFFER_LEVEL)/place/lbp_top.odb
buffer_route_dbs = $(buffer_cts_dbs) cts=$(BUFFER_LEVEL)/cts/lbp_top.odb
buffer_label_place = place_setup
buffer_label_cts   = cts
buffer_label_route = route

.PHONY: buffer-causes $(addprefix buffer-causes-,$(BUFFER_STAGES))

buffer-causes: $(addprefix buffer-causes-,$(BUFFER_STAGES))

$(addprefix buffer-causes-,$(BUFFER_STAGES)): buffer-causes-%:
	mkdir -p $(BUFFER_OUT)
	set -o pipefail; env DB_IN=$(BUFFER_LEVEL)/$*/lbp_top.odb \
	    SYNTH_NETLIST=$(BUFFER_LEVEL)/synth/synth.v \
	    STAGE_DBS="$(buffer_$*_dbs)" STAGE_LABEL=$(buffer_label_$*) LAYOUT_TOOL="$(PNR)" \
	    REPORT=$(BUFFER_OUT)/$*.txt \
	    $(PNR) flow/checks/buffer_causes.tcl 2>&1 \
	    | tee $(BUFFER_OUT)/$*.log | grep -v '^\[INFO'
