c4257897ccfa82a29e2dc3b8c0794691e500b895c30a193d4920a26b6b6b5f9b  final.def
