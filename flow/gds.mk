# GDS merge of a level: $(merge_gds) --def DEF --out GDS [--lef BLOCK_LEF --gds BLOCK_GDS]
# the kit's cell GDS files sit beside its LEF files under the same names less the _1x scale tag
PYTHON_EXE ?= python3
KIT_LEFS := $(shell echo 'source flow/kit.tcl; puts "$$kit_tech_lef $$kit_cell_lefs $$kit_macro_lefs"' | tclsh)
KIT_CELL_GDS := $(shell echo 'source flow/kit.tcl; puts $$kit_cell_lefs' | tclsh | sed -e 's|/lef/|/gds/|g' -e 's|_1x_|_|g' -e 's|\.lef\b|.gds|g')

# the register files have no layout in the kit, so they stay empty cells that sign-off takes as black boxes
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --lef $(KIT_LEFS) --gds $(KIT_CELL_GDS) --allow-empty 'fakeregfile_*'
