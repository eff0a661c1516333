{"top": "woodpecker_tsr_8k60",
 "files": ["rtl/*.sv", "rtl/derivative/woodpecker_tsr_8k60.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
            {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
 "bench": {"top": "tsr_tb",
           "files": ["tb/tsr_model_pkg.sv", "tb/tsr_fabric_pkg.sv", "tb/tsr_tb.sv"],
           "inc": [], "defines": ["TSR_8K60"], "data": ["tests/cases"], "seconds": 40,
           "plusargs": ["+test=workload", "+test=backpressure +seed=3", "+test=divergent,spill",
                        "+test=fallback", "+test=still", "+test=reset_core,status_core +seed=5", "+test=reset_apb,status_apb +seed=6",
                        "+test=reset_both,status_both +seed=7", "+test=frames,wide", "+test=tlast", "+test=cases",
                        "+test=stats,stats_phase,stats_reset,stats_window +seed=8"]},
 "spec": "doc/spec.rst", "model": "model/block.py",
 "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"], "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
 "goal": {"figure": "bench_px_per_cycle", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
