Functional ECO patches
======================

This folder holds the change to the sources that a functional ECO makes, as
patches for ``patch -p1`` from the root of the project. Each patch contains
the RTL change and the testbench change that tests it. The patches are
applied in name order to a copy of the sources, never to ``rtl/`` or ``tb/``
themselves, so that the frozen design still rebuilds from its own sources.
No patch is here while no functional change has been asked for. Implementation,
section "ECO", describes how a functional ECO is taken.
