a39f134bf145d7136569ca8ac9eae39fd9998c9703ad7e9770b14fff7635aa5e  final.def of release 1.1 (commit 1a1ca86), from its clean-clone release run
