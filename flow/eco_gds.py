# The stock DEF to GDS merge of the flow, with the GDS writer's time stamps off, so that a
# rerun gives the same bytes. KLayout runs it with the stock script's -rd variables.
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
import def2stream  # noqa: E402


class StampFreeLayout(pya.Layout):
    def write(self, path):
        options = pya.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        super().write(path, options)


class Kit:
    Layout = StampFreeLayout
    Technology = pya.Technology
    CellInstArray = pya.CellInstArray
    Trans = pya.Trans


sys.exit(def2stream.merge_gds(Kit, tech_file, layer_map, in_def, design_name, in_files,  # noqa: F821
                              seal_file, out_file, os.environ.get("GDS_ALLOW_EMPTY", "")))  # noqa: F821
