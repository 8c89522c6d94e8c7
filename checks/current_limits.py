# ============================================================================
# current_limits.py : DC current limits of the kit's metals at 125 C
# ============================================================================
import math
import os
import re

# Process specification, section 2.15, at 105 C for 11 years: mA per um of
# width for wires, mA per cut for vias. The technology LEF repeats the same
# figures under DCCURRENTDENSITY.
WIRE_MA_PER_UM = {
    "Metal1": 1.0,
    "Metal2": 2.0,
    "Metal3": 2.0,
    "Metal4": 2.0,
    "Metal5": 2.0,
    "TopMetal1": 15.0,
    "TopMetal2": 16.0,
}
CUT_MA = {
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}

# The kit gives no temperature model. Its metals are an aluminium alloy
# (about 4.6 uOhm cm from the technology LEF's sheet resistance and
# thickness), so Black's equation takes the top of the Al-Cu activation
# energies, 0.7 to 0.9 eV, and the current exponent of 2 usual for Al-Cu
# lines, to move the figures from 105 C to the 125 C of the slow corner.
SPECIFIED_CELSIUS = 105.0
JUNCTION_CELSIUS = 125.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5


def derating(exponent=CURRENT_EXPONENT):
    specified = SPECIFIED_CELSIUS + 273.15
    junction = JUNCTION_CELSIUS + 273.15
    return math.exp(-ACTIVATION_EV / (exponent * BOLTZMANN_EV) * (1.0 / specified - 1.0 / junction))


DERATING = derating()


def wire_limit_ma(layer, width_um):
    return WIRE_MA_PER_UM[layer] * width_um * DERATING


def cut_limit_ma(cut_layer, cuts):
    return CUT_MA[cut_layer] * cuts * DERATING


def cut_layer(lower, upper):
    return CUT_BETWEEN[(lower, upper)]


def kit_figures(tech_lef):
    # DCCURRENTDENSITY AVERAGE of each layer in the technology LEF
    figures = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                figures[layer] = float(re.sub(r";.*", "", words[2]))
    return figures


def check_kit(tech_lef):
    # the typed-in figures must be the kit's; returns a list of differences
    if not os.path.exists(tech_lef):
        return [f"technology LEF {tech_lef} is missing"]
    figures = kit_figures(tech_lef)
    differences = []
    for layer, value in list(WIRE_MA_PER_UM.items()) + list(CUT_MA.items()):
        if layer not in figures:
            differences.append(f"{layer} has no DCCURRENTDENSITY in {tech_lef}")
        elif abs(figures[layer] - value) > 1e-9:
            differences.append(f"{layer} is {figures[layer]} in {tech_lef}, not {value}")
    return differences
