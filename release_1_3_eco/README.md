# Release 1.x ECO scripts

This folder keeps the ECO stages, spare plan, metal-only fix tools, sign-off configurations and bad inputs of
releases 1.1 to 1.3, as they are at release 1.3's release commit, 8e29a6f. Release 2.0's layout needs none of
them, and neither the build nor CI reads this folder.

The files sit here at the paths they have at the top of that commit's tree, and they run only from a checkout of
it. `make release_1_3` checks commit 8e29a6f out into `build/release_1_3/` and runs its `make signoff`, which
uses them to rebuild releases 1.0 to 1.3.

| Path | Use in release 1.3's flow |
|---|---|
| `eco/eco.mk`, `eco/apply_patch.tcl`, `eco/netlist_patch.py`, `eco/wake_resend.patch` | Release 1.1's all-layer ECO of the wake resend |
| `eco/spares.mk`, `eco/add_spares.tcl`, `eco/spare_plan.py`, `eco/spare_margins.py` | Release 1.2's spare cells |
| `eco/metal.mk`, `eco/metal_*`, `eco/own_message*`, `flow/eco_metal.tcl`, `flow/eco_route_*` | Release 1.3's metal-only fix on 39 spares |
| `eco/frozen_except.py`, `scripts/check_held_wires.py`, `scripts/check_pin_contacts.py`, `scripts/mask_diff.py` | The ECOs' checks of held wires, pin contacts and changed masks |
| `signoff/easterly_pme_eco*.toml` | The sign-off configurations of releases 1.1 to 1.3 |
| `tests/cases/` | The bad inputs of those checks |
