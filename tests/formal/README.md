# Slice power-gating equivalence

The power change in `dsp_slice` has two parts. The cascade pass chain
(`pass_data`, `pass_valid`) loads a word only while the pass bit that will
select it at the output is set (`pass_select = {a2_pass, a1_pass, m3_pass,
m2_pass}`), and in FP operations the upper word of `m3_addend` no longer
takes the sign extension of C. Neither part may change an output port. We
prove this with a miter of the RTL at commit `67ff322` (where the RTL was
frozen) and the current `rtl/dsp_slice.sv`, both read with Yosys
`read_slang` and run under SymbiYosys.

## Running

```
tests/formal/slice_power_gating.sh [--mutant] [--old REVISION] [WORK]
```

The script writes the old slice from git (module renamed to
`dsp_slice_old`) and a copy of the new one into `WORK` (by default
`build/formal/slice_power_gating`), runs the four tasks of
`slice_power_gating.sby` and ends with `slice_power_gating: PASS` only if
every task passes. With `--mutant` the new copy has the pass bits in the
reverse order, and the check must fail. It runs outside CI and takes about
six minutes, most of it in the bounded task.

| Task | Engine | What must pass |
|---|---|---|
| `prove` | `smtbmc yices`, k-induction at depth 2 | the outputs and every invariant below, unbounded |
| `pdr` | `abc pdr` | the outputs and the unchanged registers, unbounded, with the pass-chain and addend invariants left for the engine to find |
| `bmc` | `smtbmc yices`, 24 cycles | the outputs and the unchanged registers, bounded |
| `cover` | `smtbmc yices`, 16 cycles | every case of the reachability list below, so that the assumptions are not vacuous |

When `bmc` fails, the script prints its counterexample cycle by cycle with
`trace_table.py`. Note that the mutant leaves `prove` at UNKNOWN rather than
FAIL, because its base case covers only two cycles and the induction step
then fails on the pass-chain invariant.

## Model

- Both copies get the same inputs. They power up in the same arbitrary state
  and take `reset` in the first cycle, after which `reset` is free.
- `scan_en` is held at 0, the value the interface gives for functional use.
  The RTL has no scan muxes, so with `scan_en` at 1 every gate opens. The
  cascade output register then takes `pass_data[3]` even when no word is
  valid, and the accumulator takes the upper addend word of an FP
  operation, so the copies differ. In the netlist those cycles are scan
  shifts.
- The clock gate cell is modelled in `icg_model.sv` as a latch open while
  `CLK` is low followed by an AND. `formalff -declockgate` then turns every
  gated register into an enable register on `clk`. The flow stops if a
  latch is left or a register is clocked by anything but `clk`.

## Invariants

The `prove` task asserts these relations in every cycle after the first.
Together with the output checks they are inductive at depth 2.

| Registers | Relation between the copies |
|---|---|
| every register of the operand, M1 to M3, A1 to A3 and result stages, the channels, the counters and `accumulator` | equal |
| `m3_addend[31:0]` | equal |
| `m3_addend[63:32]` | equal whenever `m3_operation` is set and `m3_fp` is clear |
| `pass_valid[p]` | new equals old AND the pass bit of that stage (`m3_pass`, `a1_pass`, `a2_pass`, `a3_pass` for p = 0 to 3) |
| `pass_data[p]` | equal wherever the new `pass_valid[p]` is set |

The output register `casc_out_data` takes `pass_data[3]` only while
`a3_pass` and `pass_valid[3]` are set, which is where the last two rows
make the copies agree.

## Datapath cut

Without a cut, the solver did not finish the base case at the second cycle
in 25 minutes, because it had to prove two copies of the multiplier and the
FP datapath equal bit by bit. The outputs of these instances are replaced by free values
in both copies (54 `$anyseq` cells, which the flow counts):

- `u_booth`, `u_unpack` (M1)
- `u_final_compressor` (M2)
- `u_product_adder` (M3)
- `u_align` (A1)
- `u_add` (A2)
- `u_round` (A3)

For each instance the miter assumes that its outputs in the two copies are
equal whenever its input ports in the two copies are equal. Every real
combinational block satisfies this, so every behaviour of the real pair is
also a behaviour of the cut pair, and a proof on the cut model holds for the
real one. The assumption is placed on the instance ports, so a change in how
either copy connects a block is still seen. What the cut gives up is any
statement about the arithmetic itself. Both copies instantiate the same
modules from `rtl/`, and the power change touches none of them.

## Reachability

The `cover` task must reach each of these after reset:

- a word in the new pass chain selected at the output (`a3_pass` and
  `pass_valid[3]`),
- an FP result and an integer result on `fab_result`,
- `pass_valid` of the copies differing,
- the upper words of `m3_addend` of the copies differing.

## Results

The run below compared the new `rtl/dsp_slice.sv`, byte-identical to the
file of commit `8f172a0`, against `67ff322`. Times are the task times that
SymbiYosys reports.

| Task | New slice | Mutant (`pass_select` reversed) |
|---|---|---|
| `prove` | PASS, 21 s | UNKNOWN, induction fails on the pass-chain invariant |
| `pdr` | PASS, 145 s | FAIL at cycle 9 (`casc_out_data`, `casc_out_valid`) |
| `bmc` | PASS to 24 cycles, 487 s | FAIL at cycle 9 (`casc_out_data`, `casc_out_valid`) |
| `cover` | every case reached by cycle 9 | every case reached by cycle 11 |

In the counterexample a word enters the pass chain at cycle 4 while
`m2_pass` is set. The old slice puts it out at cycle 9 with
`casc_out_valid` set. The mutant drops it at the first register, which it
gates with `a2_pass`, still clear at cycle 4.

With `scan_en` left free (a scratch copy of the miter), the bounded task
fails at cycle 2 on the A1 to A3 register group, and with those checks
removed at cycle 6 on `fab_result` and `casc_out_data`, as described under
the model above.
