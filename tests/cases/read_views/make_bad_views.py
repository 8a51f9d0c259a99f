import os
import re
import sys

# usage: make_bad_views.py VIEWS_FOLDER OUT_FOLDER
# OUT_FOLDER gets the views as links, except ipf.lef, in which fetch_valid's pin shape is moved 2 um into the block
views, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
for entry in os.listdir(views):
    if entry != "ipf.lef" and not os.path.exists(os.path.join(out, entry)):
        os.symlink(os.path.abspath(os.path.join(views, entry)), os.path.join(out, entry))
text = open(os.path.join(views, "ipf.lef")).read()
start = text.index("  PIN fetch_valid\n")
end = text.index("  END fetch_valid\n")
moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
               lambda match: "RECT  %s %.3f %s %.3f ;" % (match.group(1), float(match.group(2)) - 2.0,
                                                          match.group(3), float(match.group(4)) - 2.0),
               text[start:end])
open(os.path.join(out, "ipf.lef"), "w").write(text[:start] + moved + text[end:])
