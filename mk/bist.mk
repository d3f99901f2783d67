# the bench's BIST run on the final netlists of both levels, fault-free and once with each stuck-bit case
BIST_TOP_NETLIST ?= build/tex_l1/results/asap7/tex_l1/base/6_final.v
BIST_PARTITION_NETLIST ?= build/tex_l1_bank/results/asap7/tex_l1_bank/base/6_final.v
# the bench as committed when the top was synthesized, a git revision, or worktree
BIST_BENCH_REVISION ?= synthesis
BIST_FAULTS ?= tests/cases/bist_stuck_data_bit.sv tests/cases/bist_stuck_regfile_bit.sv
BIST_OUT ?= build/tex_l1/checks/bist_gatesim
BIST_RECORD ?= runs/bist_gatesim.rst
BIST_THREADS ?= 4

.PHONY: bist-gatesim

# each stuck-bit run must fail the bench with its own flag alone, and the fault-free run must pass with none
bist-gatesim:
	$(PYTHON) scripts/bist_gatesim.py --top-netlist $(BIST_TOP_NETLIST) --partition-netlist $(BIST_PARTITION_NETLIST) \
	  --bench-revision $(BIST_BENCH_REVISION) $(addprefix --fault ,$(BIST_FAULTS)) --out $(BIST_OUT) \
	  --threads $(BIST_THREADS) --record $(BIST_RECORD)
