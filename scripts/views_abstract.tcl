read_db $::env(VIEWS_ODB)

# obstructions follow the metal of each layer, so the keep-out shows as blocked
write_abstract_lef $::env(VIEWS_DIR)/$::env(TOP).lef
