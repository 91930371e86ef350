{
  "source": "SG13G2 Process Specification, Rev. 1.2, section 2.15 Maximum Current Densities, measurement condition A.v",
  "condition": "less than 0.01% failures in 11 years of operation at 105 C; for this process the document gives no figure at another temperature and no derating",
  "derating": {
    "from_c": 105,
    "to_c": 125,
    "equation": "Black's equation, J(to) / J(from) = exp((Ea / (n k)) (1 / T(to) - 1 / T(from))), T in kelvin; J. R. Black, Electromigration - A Brief Survey and Some Recent Results, IEEE Transactions on Electron Devices, 1969",
    "activation_energy_ev": 0.9,
    "current_exponent": 1,
    "assumption": "Ea and n are the project's assumption for aluminium-copper lines, not figures of the Process Specification: the highest activation energy and the lowest exponent of the range 0.7 to 0.9 eV and n = 1 to 2 give the smallest limit for a derating upward in temperature, 0.2497 of the 105 C figure (0.7 eV with n = 2 would give 0.58)",
    "scope": "every metal, contact and via alike, since the Process Specification states the contact and via limits under the same condition and gives them no rule of their own"
  },
  "units": {"current": "mA", "width": "um"},
  "metals": {
    "Metal1":    {"narrow": {"min_width": 0.16, "max_width": 0.36, "current": 0.36}, "per_width": 1.0},
    "Metal2":    {"narrow": {"min_width": 0.20, "max_width": 0.30, "current": 0.6},  "per_width": 2.0},
    "Metal3":    {"narrow": {"min_width": 0.20, "max_width": 0.30, "current": 0.6},  "per_width": 2.0},
    "Metal4":    {"narrow": {"min_width": 0.20, "max_width": 0.30, "current": 0.6},  "per_width": 2.0},
    "Metal5":    {"narrow": {"min_width": 0.20, "max_width": 0.30, "current": 0.6},  "per_width": 2.0},
    "TopMetal1": {"per_width": 15.0},
    "TopMetal2": {"per_width": 16.0}
  },
  "cuts": {
    "Cont":    {"below": "Activ",     "above": "Metal1",    "per_cut": 0.3},
    "Via1":    {"below": "Metal1",    "above": "Metal2",    "per_cut": 0.4},
    "Via2":    {"below": "Metal2",    "above": "Metal3",    "per_cut": 0.4},
    "Via3":    {"below": "Metal3",    "above": "Metal4",    "per_cut": 0.4},
    "Via4":    {"below": "Metal4",    "above": "Metal5",    "per_cut": 0.4},
    "TopVia1": {"below": "Metal5",    "above": "TopMetal1", "per_cut": 1.4},
    "TopVia2": {"below": "TopMetal1", "above": "TopMetal2", "per_cut": 10.0}
  },
  "gate_oxide": {
    "source": "SG13G2 Process Specification, Rev. 1.2, section 2.16 Layer Thickness Values, measurement condition A.x",
    "thickness_nm": {"TGOXNW": 2.45, "TGOXPW": 2.65},
    "relative_permittivity": 3.9
  }
}
