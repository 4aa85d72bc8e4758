# Ilvaite-HRC hand-off views, release 1.1 (CLIPS ECO)

These are the views of `ilvaite_hrc` with the CLIPS ECO, in the same form as the release 1.0 views
one folder up. `make clips_views` wrote them from the ECO's routed database of run E4 (commit
2f6c3d9, with the setup recovery stage), and they were copied here as `make clips_handoff` does.
Run R25, the release 1.1 build from an empty folder at commit 42f0534, wrote all nine files again
byte for byte. Sign-off's rebuilt check in
`signoff/ilvaite_hrc_clips.toml` compares them with the views that `make clips_views` writes into
`build/clips/final/views/`. The ECO keeps every port, pin and the outline, so the abstract and the
port constraints are those of release 1.0. The timing models differ in their clock insertion and
arcs, because the ECO added cells and routes on the clock leaves and on paths to the ports, and
swapped cells on some of those paths to their faster threshold twin.

| Mode and corner | Clock insertion at the registers (ps) |
|---|---|
| func SS | clk_core 267.9 to 321.5, clk_cfg 274.9 to 292.4, clk_obs 265.7 to 290.5 |
| func TT | clk_core 213.8 to 258.1, clk_cfg 206.8 to 219.2, clk_obs 199.2 to 219.5 |
| func FF | clk_core 185.4 to 224.8, clk_cfg 168.9 to 178.6, clk_obs 164.0 to 182.5 |
| shift SS | scan_clk 285.9 to 341.3 |
| shift TT | scan_clk 214.5 to 273.0 |
| shift FF | scan_clk 176.5 to 236.9 |
