import os
import xml.etree.ElementTree as ElementTree

# metal stack by GDS layer number, every datatype
# A metal-only revision may change any of these. Every other layer, including one that the kit's table does not
# name, is a base layer and must stay exactly as released.
METAL_STACK = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
    36: "MIM",
    129: "Vmim",
    125: "TopVia1",
    126: "TopMetal1",
    133: "TopVia2",
    134: "TopMetal2",
    9: "Passiv",
    41: "dfpad",
    160: "NoMetFiller",
}


def is_base(number):
    return number not in METAL_STACK


def kit_layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        if "/" not in source or not name:
            continue
        number, datatype = source.split("@")[0].split("/")
        layer, _, purpose = name.partition(".")
        names[int(number), int(datatype)] = layer if purpose == "drawing" else name
    return names


def layer_name(names, number, datatype):
    return names.get((number, datatype), f"{number}/{datatype}")
