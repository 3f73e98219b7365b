include = "signoff/psync_track.limits.toml"
design = "designs/psync_track.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/flow/psync_track/1_synth.v"
odb = "build/flow/psync_track/6_final.odb"
gds = "build/flow/psync_track/6_final.gds"
