# ABSTRACT OF THE ROUTED TOP
# Every layer that the top uses is blocked whole, and the reserved M7 tracks
# are opened again afterwards by scripts/top_abstract_m7.py.
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_DIR)/pf_top_blocked.lef
