"""Report databases and logs of the strict antenna deck, for its summary
(scripts/antenna_report.py). Modes:
  clean      no item;
  standing   one net of two gates at 210 on Metal3 and above (may stand);
  over       one net at 250 on Metal3, and the standing net;
  via        one net over the via ratio (Ant.d_Via2 at 25);
  well       one shape of Ant.h;
  cut        a clean report whose log stops before the deck's last rule.

    antenna_report_case.py MODE REPORT.lyrdb LOG
"""
import sys

LAYERS = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]


def item(category, place, ratios, sums):
    values = [f"<value>polygon: ({place[0]},{place[1]};{place[0]},{place[1] + 0.13};"
              f"{place[0] + 0.5},{place[1] + 0.13};{place[0] + 0.5},{place[1]})</value>"]
    for layer in LAYERS:
        values.append(f"<value>[#{layer}_ratio] float: {ratios.get(layer, 0)}</value>")
    values.append("<value>[#has_diode] float: 0</value>")
    for name, value in sums.items():
        values.append(f"<value>[#{name}] float: {value}</value>")
    return (f"<item><tags/><category>'{category}'</category><cell>case</cell><visited>false</visited>"
            f"<multiplicity>1</multiplicity><values>{''.join(values)}</values></item>")


def metal_net(place, m3):
    ratios = {"m1": 1.0, "m2": 9.0, "m3": m3 - 10.0}
    sums = {"m1_ratio": 1.0, "sum_m1_m2": 10.0, "sum_m1_m3": m3}
    items = []
    for category, total in (("Ant.b_Metal3", "sum_m1_m3"), ("Ant.b_Metal4", "sum_m1_m4")):
        sums = dict(sums)
        sums.setdefault(total, m3)
        for gate in range(2):
            items.append(item(category, (place[0] + gate, place[1]), ratios, sums))
    return items


def main():
    mode, report, log = sys.argv[1:4]
    items = []
    if mode in ("standing", "over"):
        items += metal_net((10.0, 20.0), 210.0)
    if mode == "over":
        items += metal_net((50.0, 20.0), 250.0)
    if mode == "via":
        items.append(item("Ant.d_Via2", (30.0, 30.0), {"v1": 5.0, "v2": 20.0}, {"sum_v1": 5.0, "sum_v1_v2": 25.0}))
    if mode == "well":
        items.append("<item><tags/><category>'Ant.h'</category><cell>case</cell><visited>false</visited>"
                     "<multiplicity>1</multiplicity><values><value>polygon: (1,1;1,2;2,2;2,1)</value></values></item>")
    with open(report, "w") as out:
        out.write('<?xml version="1.0" encoding="utf-8"?>\n<report-database><categories/>'
                  f"<items>{''.join(items)}</items></report-database>\n")
    with open(log, "w") as out:
        out.write("Starting running IHP-SG13G2 Klayout DRC antenna runset\nExecuting rule Ant.h\n")
        if mode != "cut":
            out.write("Executing rule Ant.i\n")


if __name__ == "__main__":
    main()
