{
  "module": "wmr_engine",
  "file": "rtl/wmr_engine.sv",
  "instances": {
    "u_dispatcher": {
      "ports": {"mirror_enable": "mirror_enable"}
    },
    "u_ring_node_top": {
      "parameters": {"WRITABLE": "1'b1", "WRITE_BITS": "TILES / 2"},
      "ports": {"access_write": "top_access_write", "access_wdata": "top_access_wdata"}
    },
    "u_top_registers": {
      "parameters": {"PAIRS": "TILES / 2"},
      "ports": {"access_write": "top_access_write", "access_wdata": "top_access_wdata", "mirror_enable": "mirror_enable"}
    }
  },
  "added_nets": ["mirror_enable", "top_access_write", "top_access_wdata"],
  "removed_nets": ["unused_top_write", "unused_top_wdata"]
}
