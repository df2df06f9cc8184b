import os
import sys
import xml.etree.ElementTree
import pya

failures = []
lines = []

# figures of the database
database = {}
if os.path.isfile(database_record):
    with open(database_record) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "database":
                database[words[1]] = words[2:]
if not all(key in database for key in ("ports", "pads", "die")):
    print("FAIL no database figures in %s" % database_record)
    sys.exit(1)
ports = int(database["ports"][0])
pads = int(database["pads"][0])
die = tuple(float(value) for value in database["die"])

# kit layer names by layer and datatype
names = {}
properties = xml.etree.ElementTree.parse(layer_properties).getroot()
for layer in properties.iter("properties"):
    if layer.findtext("name") and layer.findtext("source"):
        names[layer.findtext("source").split("@")[0]] = layer.findtext("name")


def read(path, kind):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.append("%s view %s is missing or empty" % (kind, path))
        return None
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append("%s view %s is unreadable: %s" % (kind, path, str(error).splitlines()[0]))
        return None
    return layout


def check_box(kind, box):
    found = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    if found != (0.0, 0.0) + die:
        failures.append("%s box %s is not the die 0 0 %g %g" % (kind, found, die[0], die[1]))
    return "%g %g %g %g" % found


def check_pins(kind, labels):
    if len(set(labels)) != ports or len(labels) != pads:
        failures.append("%s has %d pin names on %d shapes, the database %d ports on %d pads"
                        % (kind, len(set(labels)), len(labels), ports, pads))
    return "%d pin names (database ports %d) on %d pin shapes (pads %d)" % (len(set(labels)), ports, len(labels), pads)


# abstract
layout = read(lef_file, "lef")
if layout:
    cell = layout.cell("tcf_chip")
    if cell is None:
        failures.append("lef view %s has no macro tcf_chip" % lef_file)
    else:
        labels = []
        layers = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name.endswith(".LABEL"):
                labels += [text.text.string for text in cell.shapes(index).each(pya.Shapes.STexts)]
            if not cell.shapes(index).is_empty() and "." in info.name:
                layers.add(info.name.split(".")[0])
        lines.append("lef %s: macro tcf_chip, box %s, %s, layers %s" % (
            os.path.basename(lef_file), check_box("lef", cell.dbbox()), check_pins("lef", labels), " ".join(sorted(layers))))

# stream
layout = read(gds_file, "gds")
if layout:
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tcf_chip"]:
        failures.append("gds view %s has top cells %s, not tcf_chip alone" % (gds_file, tops))
    else:
        top = layout.top_cell()
        labels = []
        layers = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            source = "%d/%d" % (info.layer, info.datatype)
            if names.get(source, "").endswith(".text"):
                labels += [text.text.string for text in top.shapes(index).each(pya.Shapes.STexts)]
            layers.append(names.get(source, source))
        cells = set(cell.name for cell in layout.each_cell())
        seal = "sealring" in cells
        fill = sorted(layer for layer in layers if layer.endswith(".filler"))
        if not seal:
            failures.append("gds view %s has no seal ring cell" % gds_file)
        if not fill:
            failures.append("gds view %s has no fill layer" % gds_file)
        lines.append("gds %s: top cell tcf_chip, box %s, %s, seal ring %s, fill on %s, %d layers: %s" % (
            os.path.basename(gds_file), check_box("gds", top.dbbox()), check_pins("gds", labels),
            "present" if seal else "missing", " ".join(fill), len(layers), " ".join(sorted(layers))))

with open(record_file, "w") as record:
    for line in lines:
        record.write(line + "\n")
    for failure in failures:
        record.write("FAIL " + failure + "\n")
for line in lines:
    print(line)
for failure in failures:
    print("FAIL " + failure)
sys.exit(1 if failures else 0)
