# Erzurum-EVD

Erzurum-EVD is the angle coprocessor of a 24 GHz traffic-radar SoC. It takes a
16 x 16 complex Hermitian covariance matrix over a 64-bit valid/ready port,
reduces it to tridiagonal form with Householder reflectors, diagonalizes it
with implicit-shift QR, and returns the eigenvalues in descending order, the
eigenvectors and the model order (minimum description length) on a second
64-bit port. It runs on an 80 MHz main clock in sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, is configured over the chip's
25 MHz register ring, and carries the Doppler FFT's 128-bit sample bus across
the die through two register stages.

![Layout](doc/layout.png)

STATUS_TABLE

## Using the repository

You need the installed sign-off command `signoff`, which judges every build,
and the tools that `tools/README.rst` lists with their versions and the step
each one runs. The PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants and the lock through the sign-off command, then the flow through global placement with its checks |
| `make bench` | The top-level testbench, eight runs |
| `make unit` | Every unit testbench under `tb/unit/` |
| `make checks` | The project's own checks: four-state reset, scan shift, feed-through |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | The layout stages, each rebuilt when the contents of its inputs change |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the own checks |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan |
| `doc/interface.rst` | Ports, streams, ring frames, registers and resets |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench and the model's accuracy |
| `doc/checks.rst` | The project's own checks |
| `runs/` | The run table and a record of each run that decided something |
