hierarchy -top spu
proc
flatten
memory -nomap
memory_map
opt_clean

# The ring domain reaches the core only through the stride handshake, whose core-side outputs
# become free inputs. Macro read data become free as well.
delete c:*u_ring_node.* c:*u_stride_crossing.* c:*u_counter_crossing.* c:*u_ring_reset_sync.* t:fakeram*
expose -input w:stride w:stride_valid
expose w:u_ingest.head_valid w:u_ingest.record_held w:u_ingest.slot_free w:u_ingest.tile_start w:sort_ready
write_json build/checks/ingest_hold/spu_cut.json
