f3d3b0e79894f7a9dc28adce7991ee6e99aa7b0570e757d7710fe880d16055de  final.gds of release 3.1, written by scripts/merge_gds.py from the final.def above
