{
  "top": "lampanga_imd",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_cost_lane.sv",
    "rtl/imd_finalist.sv",
    "rtl/imd_finalist_buffer.sv",
    "rtl/imd_finalist_issue.sv",
    "rtl/imd_finalist_walk.sv",
    "rtl/imd_icg.sv",
    "rtl/imd_ingest.sv",
    "rtl/imd_neighbour.sv",
    "rtl/imd_neighbour_address.sv",
    "rtl/imd_neighbour_avail.sv",
    "rtl/imd_neighbour_buffer.sv",
    "rtl/imd_neighbour_dc.sv",
    "rtl/imd_neighbour_chroma_dc.sv",
    "rtl/imd_neighbour_edges.sv",
    "rtl/imd_neighbour_gather.sv",
    "rtl/imd_neighbour_intake.sv",
    "rtl/imd_neighbour_port.sv",
    "rtl/imd_neighbour_ref.sv",
    "rtl/imd_neighbour_slots.sv",
    "rtl/imd_orig_buffer.sv",
    "rtl/imd_orig_buffer_core.sv",
    "rtl/imd_orig_buffer_fabric.sv",
    "rtl/imd_orig_buffer_reset.sv",
    "rtl/imd_pred_lane.sv",
    "rtl/imd_pred_lane_cut.sv",
    "rtl/imd_pred_lane_decode.sv",
    "rtl/imd_pred_lane_delta.sv",
    "rtl/imd_pred_lane_filter.sv",
    "rtl/imd_pred_lane_output.sv",
    "rtl/imd_pred_lane_place.sv",
    "rtl/imd_pred_lane_pdpc.sv",
    "rtl/imd_pred_lane_project.sv",
    "rtl/imd_pred_lane_reach.sv",
    "rtl/imd_pred_lane_side.sv",
    "rtl/imd_pred_lane_taps.sv",
    "rtl/imd_pred_lane_weights.sv",
    "rtl/imd_pred_lane_window.sv",
    "rtl/imd_reset_sync.sv",
    "rtl/imd_scheduler.sv",
    "rtl/imd_scheduler_shape.sv",
    "rtl/imd_search.sv",
    "rtl/imd_search_issue.sv",
    "rtl/imd_search_mode_bits.sv",
    "rtl/imd_search_output.sv",
    "rtl/imd_search_rank.sv",
    "rtl/imd_search_rounds.sv",
    "rtl/imd_sram_128x64.sv",
    "rtl/imd_sram_256x32.sv",
    "rtl/imd_sram_orig.sv",
    "rtl/imd_sync.sv",
    "rtl/lampanga_imd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lampanga_imd_tb",
    "files": [
      "tb/lampanga_imd_tb_pkg.sv",
      "tb/lampanga_imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=domain_resets",
      "+test=reset_phases",
      "+test=edges",
      "+test=two_pictures",
      "+test=wide",
      "+test=narrow",
      "+test=directional",
      "+test=neighbour_loop",
      "+test=late_return",
      "+test=held_beats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imd_model.py",
  "macros": [
    "sram2clk_128x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lampanga_imd.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycle_excess",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Borges, Explora\u00e7\u00e3o no Espa\u00e7o de Projeto de Arquiteturas para os Modos Angulares da Predi\u00e7\u00e3o Intra Quadro do Padr\u00e3o VVC, UFPel, 2024, section 4",
      "ITU-T H.266, section 8.4.5"
    ]
  }
}
