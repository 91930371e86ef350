{
  "layers": {
    "Metal1": {"gds": [8, 0], "fill": [8, 22], "edge": 0.42, "space": 0.42, "macro": true,
      "shapes": [[3.6, 3.6, 1.2], [2.0, 2.0, 0.6], [2.0, 1.0, 0.6], [1.0, 2.0, 0.6]]},
    "Metal2": {"gds": [10, 0], "fill": [10, 22], "edge": 0.42, "space": 0.42, "macro": true,
      "shapes": [[5.0, 5.0, 0.45], [5.0, 2.0, 0.45], [2.0, 5.0, 0.45], [2.0, 2.0, 0.45], [5.0, 1.0, 0.45], [1.0, 5.0, 0.45], [2.0, 1.0, 0.45], [1.0, 2.0, 0.45], [1.0, 1.0, 0.45]]},
    "Metal3": {"gds": [30, 0], "fill": [30, 22], "edge": 0.42, "space": 0.42, "macro": true,
      "shapes": [[5.0, 5.0, 0.45], [5.0, 2.0, 0.45], [2.0, 5.0, 0.45], [2.0, 2.0, 0.45], [5.0, 1.0, 0.45], [1.0, 5.0, 0.45], [2.0, 1.0, 0.45], [1.0, 2.0, 0.45], [1.0, 1.0, 0.45]]},
    "Metal4": {"gds": [50, 0], "fill": [50, 22], "edge": 0.42, "space": 0.42, "macro": true,
      "shapes": [[5.0, 5.0, 0.45], [5.0, 2.0, 0.45], [2.0, 5.0, 0.45], [2.0, 2.0, 0.45], [5.0, 1.0, 0.45], [1.0, 5.0, 0.45], [2.0, 1.0, 0.45], [1.0, 2.0, 0.45], [1.0, 1.0, 0.45]]},
    "Metal5": {"gds": [67, 0], "fill": [67, 22], "edge": 0.42, "space": 0.42, "macro": false,
      "shapes": [[4.0, 4.0, 1.0], [4.0, 2.0, 0.6], [2.0, 4.0, 0.6], [2.0, 2.0, 0.6], [4.0, 1.0, 0.6], [1.0, 4.0, 0.6], [1.0, 1.0, 0.6]]},
    "TopMetal1": {"gds": [126, 0], "fill": [126, 22], "edge": 3.0, "space": 3.0, "macro": false,
      "shapes": [[8.0, 8.0, 3.2], [5.2, 5.2, 3.2]]}
  },
  "front_end": {
    "edge": 1.1,
    "cell": 1.1,
    "Activ": {"gds": [1, 0], "fill": [1, 22], "shape": [3.4, 3.4], "pitch": [5.0, 7.0], "offset": [0.0, 0.0]},
    "GatPoly": {"gds": [5, 0], "fill": [5, 22], "shape": [5.0, 1.4], "pitch": [6.0, 7.0], "offset": [0.0, 4.5]}
  },
  "keepaway": {
    "clock_trunk": {"same": 8.0, "adjacent": 4.0},
    "clock": {"same": 2.0, "adjacent": 1.0,
      "layers": {"Metal2": {"same": 1.5, "adjacent": 0.5}, "Metal3": {"same": 1.5, "adjacent": 0.5}}},
    "critical_wide": {"same": 3.5, "adjacent": 1.5},
    "critical": {"same": 3.5, "adjacent": 1.5,
      "layers": {"Metal2": {"same": 1.0, "adjacent": 0.5}, "Metal3": {"same": 1.0, "adjacent": 0.5}, "Metal4": {"same": 1.0, "adjacent": 0.5}}},
    "other": {"same": 0.42, "adjacent": 0.0}
  }
}
