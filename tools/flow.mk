# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,SOURCES)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5)

# place and route: the stage's environment comes before it
place_and_route = laypnr -exit

# pictures from a DEF
# the layout tool draws nothing, so the open tool renders a JPEG and ImageMagick makes the PNG
draw = QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
to_png = convert $(1) -resize 50% -colors 32 -strip $(2)

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; openroad -version

# equivalence of a level's netlist with its RTL
# $(call prove_equivalence,BUILD_DIR,TOP,SOURCES,BLACKBOXES,NETLIST,WORK_FOLDER)
# the checker takes no path through a link and no input in its working folder, so it runs in the
# real build folder with its inputs one folder below; the scan outputs are taken off both sides
# because the chains are stitched later, and scan_en is held low
KIT_SS_LIBS := $(shell echo 'source flow/kit.tcl; puts [kit_liberty SS]' | tclsh)
EQCHECK_WALL_S = 1800

prove_equivalence = \
	rm -rf $(1)/$(6) && mkdir -p $(1)/$(6)/in && \
	cp -r $(1)/synth/stages $(1)/$(6)/in/stages && \
	sed -z -e 's/,[[:space:]]*scan_out)/)/' -e 's/\n *scan_out,//' -e 's/\n\( *\)output \[4:0\] scan_out;/\n\1wire [4:0] scan_out;/' \
	  $(5) > $(1)/$(6)/in/net.v && \
	gatesyn ref --top $(2) $(addprefix --lib ,$(KIT_SS_LIBS)) $(addprefix --blackbox ,$(4)) --remove-port scan_out \
	  -o $(1)/$(6)/in/ref.v $(3) && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(KIT_SS_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'ring_clk']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "threads: $(THREADS)" > $(1)/$(6)/job.yaml && \
	cd $(1)/$(6) && cd "$$(pwd -P)" && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# floorplan checks read the DEF in the open tool, so they stand apart from the layout tool
check_floorplan = openroad -exit tests/check_floorplan.tcl

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
