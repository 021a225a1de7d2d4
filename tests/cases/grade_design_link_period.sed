/"port": "link_clk"/,/}/s/"period_ns": 1.0/"period_ns": 1.1/
