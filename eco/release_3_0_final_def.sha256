eed4866fe262436fc81302498e7a6befdecf6a622939ca8a6a6cc36d010b9e34  final.def of release 3.0
