B0 patches
==========

B0 changes no RTL and no test, so this folder holds no patch. The B0 ECO is the
post-route repair of ``flow/eco.tcl`` run on A0's final database with the B0
constraints (``constraints/cft_b0_func.sdc`` and ``constraints/cft_b0_shift.sdc``)
by ``make b0``, and its sign-off configuration is ``signoff/cft_b0.toml``.
