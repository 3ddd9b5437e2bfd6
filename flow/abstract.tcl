read_db $::env(VIEWS_DB)

# Every layer that carries a shape is obstructed over the whole die. flow/abstract_lef.py then
# cuts the obstructions back around the pins and adds the pins' antenna data.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
