read_db $::env(HANDOFF_INPUT)

# ABSTRACT
# Every layer that holds a shape of the level is covered whole. The reserved
# layer's lanes are then cut out of its cover, since the chip routes on them
# across the level, and every signal pin gets the antenna data behind it.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).cover
puts [exec [info nameofexecutable] -python -no_init -no_splash -threads 1 -exit scripts/top_views.py lef \
  $::env(HANDOFF_LEF).cover $::env(HANDOFF_LEF) --database $::env(HANDOFF_INPUT) \
  --open-lanes $::env(RESERVED_LAYER) 2>@1]
file delete $::env(HANDOFF_LEF).cover
