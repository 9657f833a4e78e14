# ============================================================================
# loop_case_format.py  Compact layout of generated loop scenarios
# ============================================================================
import json, sys
def fmt(scenario):
    out = ["{"]
    keys = list(scenario)
    for n, key in enumerate(keys):
        value = scenario[key]
        end = "," if n < len(keys) - 1 else ""
        if key == "loop":
            out.append('  "loop": {')
            lk = list(value)
            for m, k in enumerate(lk):
                e = "," if m < len(lk) - 1 else ""
                if k == "drift":
                    out.append('    "drift": [')
                    for d, item in enumerate(value[k]):
                        out.append("      " + json.dumps(item) + ("," if d < len(value[k]) - 1 else ""))
                    out.append("    ]" + e)
                else:
                    out.append('    "%s": %s%s' % (k, json.dumps(value[k]), e))
            out.append("  }" + end)
        elif key == "events":
            out.append('  "events": [')
            for d, ev in enumerate(value):
                e = "," if d < len(value) - 1 else ""
                if ev["type"] != "host":
                    out.append("    " + json.dumps(ev) + e)
                    continue
                out.append('    {"type": "host", "sample": %d,' % ev["sample"])
                out.append('     "writes": [')
                for w, write in enumerate(ev["writes"]):
                    we = "," if w < len(ev["writes"]) - 1 else ""
                    words = write["words"]
                    if len(words) <= 8:
                        out.append('       {"address": %d, "words": %s}%s' % (write["address"], json.dumps(words), we))
                    else:
                        out.append('       {"address": %d, "words": [' % write["address"])
                        for i in range(0, len(words), 8):
                            chunk = ", ".join(str(x) for x in words[i:i + 8])
                            out.append("         " + chunk + ("," if i + 8 < len(words) else ""))
                        out.append("       ]}" + we)
                tail = '     ]' + (', "commit": true}' if ev.get("commit") else "}")
                out.append(tail + e)
            out.append("  ]" + end)
        else:
            out.append('  "%s": %s%s' % (key, json.dumps(value), end))
    out.append("}")
    return "\n".join(out) + "\n"
for path in sys.argv[1:]:
    with open(path) as h:
        sc = json.load(h)
    text = fmt(sc)
    assert json.loads(text) == sc
    open(path, "w").write(text)
