# Functional ECO patch

`patch_netlist.py` derives the patch that turns the netlist of a placed or
routed database into a new synthesis, for a functional change made on the
database instead of a new placement; `eco.mk` runs it in `make eco-patch` and
`apply_patch.tcl` applies its patch. `write_netlist.tcl` writes the
database's netlist (`ECO_NETLIST_ODB` in, `ECO_NETLIST_OUT` out); physical-only
cells (tap, fill, decap) come out without connections and are left out.

```
python3 eco/patch_netlist.py --old OLD.v --new NEW/1_2_yosys.v --out PATCH.json [--liberty LIB ...]
```

Without `--liberty` the liberty files are those of the ABC mapping in the
synthesis log beside the new netlist (`logs/.../1_2_yosys.log` for
`results/.../1_2_yosys.v`). The patch goes to `PATCH.json`, its summary to
`PATCH.txt`, and the run ends with the self-check; the exit code is 1 on a
failed check or on anything that could not be read.

The folder's own Makefile runs the same on one core (`ECO_CPU`, 14 by
default), with the SS liberty files of `$FLOW_HOME`:

```
make -C eco netlist ODB=$PWD/build/release-1.0/source_build/flow_eco/results/6_final.odb NETLIST=$PWD/build/patch/old.v
make -C eco patch OLD=$PWD/build/patch/old.v NEW=$PWD/build/flow/results/asap7/rupert_trg/base/1_2_yosys.v PATCH=$PWD/build/patch/patch.json
make -C eco check OLD=... NEW=... PATCH=...
make -C eco corrupt OLD=... NEW=... PATCH=...
make -C eco test
```

Paths are taken from the `eco` folder, so give them whole. `check` runs the
self-check alone on an existing patch; `corrupt` runs it on a copy with one
added cell dropped, which must fail; `test` runs the generator on the small
netlists of `tests/`. In `make eco-patch` the old netlist is release 1.0's
ECO database from its copy and the new one is the checkout's own synthesis
of release 1.2.

The sign-off's `files.synth` for the ECO database is that synthesis
(`1_2_yosys_plain.v`, the flow's settings) with every name that Yosys
generated (`_NNNNNN_`) given the prefix `syn11_` by `synth_names.py`, which
`make eco12` runs. Those numbers are counted afresh in each synthesis and the
ECO keeps release 1.0's, so without the prefix the same name stands for
other registers in the two netlists (`runs/e04-eco-equiv-cause.rst`).
`synth_names.py` stops on a netlist without generated names and on a
prefixed name that is already in use.
The comparison holds the scan flops' `SI` pins at 0 beside `scan_en`
(`[[inserted]]` of `signoff/rupert_trg_eco.toml`): with the chains' wiring
left free the proof failed on 12 registers, with the pins held it proves
every register (`runs/e05-equiv-si-hold.rst`).

## Release patch

The checkout holds release 1.2, and `release-1.2.patch` is the one
committed difference from release 1.0 that the build uses. `make release-1.0-source` applies it
in reverse to a copy of the checkout in `build/release-1.0/source` and keeps
the copy only when it matches `release-1.0.sha256`, which lists every
release 1.0 file under `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`,
`doc/spec/` and `design.json` and every other path of the patch. A path of
release 1.2 that release 1.0 lacks must be absent from the copy.

`release-1.1.patch` is release 1.1's patch against release 1.0. Nothing in
the build or CI reads it now. It applies, with the checksum list of that
time, at commit `8f8c068`, where `make signoff` rebuilds and signs off
release 1.1.

`make release-patch` (`release_patch.sh write`) writes both files again from
release 1.0's files at `RELEASE_1_0_COMMIT` in git and the checkout's. It
takes every path of the current patch and every file under those folders
that differs, reverses the new patch on the checkout and checks the result
before it writes anything. The patch carries no dates, so the same tree
gives the same bytes.

## Matching

Cut points are registers and latches (by instance name), SRAM outputs (by
instance and pin), primary inputs (by name) and tie cells (as constants);
`scan_en` is held at 0. Both netlists are simulated with the same random
values at the cut points, in blocks of unbiased and strongly biased patterns,
and a new net whose signature equals an old net's is taken as that net. Nets
of the clock network, nets that reach only scan pins (the `scan_en` tree, SI
wiring, lockup latches) and constant signatures are never taken. Among equal
old nets the one of the same name comes first, then the one of least logic
depth from the cut points (a net ahead of a hold or repair buffer), then the
one with fewest loads.

Endpoints are register data and asynchronous pins, SRAM inputs, ICG enables
and output ports other than `scan_out`.

## Patch

A changed endpoint is patched in the cheapest of three ways:

- substitution: a new net built from a few cells on top of an old net (a
  fire that a new flag holds off) takes over that old net's functional
  loads, when a new simulation of its fan-out cone shows changed endpoints
  right and no other endpoint wrong;
- the old function with added terms: `(old & T1) | T2`, where T1 and T2 are
  ANDs and ORs of nets of the new cone chosen to cover the patterns that
  changed (a read mux that gains cases keeps its old mux);
- the new cone itself, walked back from the endpoint to the first nets the
  old netlist has.

A new net equal to the complement of an old net becomes one inverter.
With `--exact` a changed endpoint is always rebuilt from its new cone, and
only nets equal to old nets are taken.

The JSON holds `add_nets`, `add_cells` (name, master, pins), `reconnect`
(instance, pin, old net, new net), `remove_cells`, `remove_nets` and `stats`.
A pin may name a target instead of a net:

| target | meaning |
| --- | --- |
| `@clock:ROOT` | a leaf of the clock tree whose root is the port or ICG instance ROOT |
| `@scan_en` | the scan enable tree |
| `@scan_in` | left open for the chain stitching |
| `@const0`, `@const1` | a tie cell |

Registers keep the names of the new netlist. Combinational cells and nets
keep theirs unless the old netlist has the name, in which case they take the
prefix `eco_`. A reconnection of an output port names the instance `@port`.

## Self-check

The patch is applied to the old netlist in Python and the result is
simulated against the new netlist with another seed and twice the patterns;
every endpoint must agree and every register must keep its clock root. The
check also fails on a net read but not driven, a removed cell whose output
is still read, a name that exists already or an unknown target. It is a
random check, not a proof: the sign-off equivalence proves the final
database.
