# four-state simulation in Poppy: $(1) top module, $(2) sources, $(3) plusargs, $(4) log
POPPY_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

four_state_run = poppy sim --top $(1) --threads 1 --build-threads 4 --seed 1 \
  -D FUNCTIONAL -D UNIT_DELAY= -v $(POPPY_CELLS)/primitives.v -v $(POPPY_CELLS)/sky130_fd_sc_hd.v \
  $(2) $(3) > $(4) 2>&1

# gate-level runs in Poppy from random register states, with the kit's cell
# models and no specify blocks; the caller adds the top, its defines and sources
gate_level_sim = poppy sim --threads 1 --build-threads 4 --seed 1 -initreg random:1 -nospecify \
  -D FUNCTIONAL -D UNIT_DELAY= -v $(POPPY_CELLS)/primitives.v -v $(POPPY_CELLS)/sky130_fd_sc_hd.v
