# 1.2 GHZ GRADE

# GRID
# The drop estimate after placement takes each macro at its stated figure scaled to 833 ps plus its
# Liberty power on the peak workload, both from sign-off's power of release 1.1 timed at 833 ps, and
# the whole block at that figure with a tenth in hand.
set peak_power_mw 126.0
set macro_power_mw {fakeram7_256x256 9.96 fakeram_256x64 6.21 fakeram7_256x32 6.03 fakeram7_64x256 6.03 fakeram7_64x28 6.03}
set centre_strap_roles {record_low record_high}

# SPARES
# The ring node, where later metal revisions and register changes land, gets four groups around its
# middle, and each control unit two.
set spare_units {
  ring        {^u_ring_node\.}                       {{-1 -1} {1 -1} {-1 1} {1 1}}
  ingest      {^u_ingest\.}                          {{-1 0} {1 0}}
  refill      {^u_sort\.u_refill\.}                  {{-1 0} {1 0}}
  gather      {^u_gather\.(?!u_column)}               {{-1 0} {1 0}}
  parent      {^u_parent_output\.(?!u_(feature|record))} {{-1 0} {1 0}}
  map         {^u_map_output\.(?!g_store)}            {{-1 0} {1 0}}
}
