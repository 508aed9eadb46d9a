# Release 1.5's final layouts (commit e14b658, release run release_8), as sha256sum writes them,
# relative to the build folder. The metal-only change starts from these bytes and no others.
f6a0d11391e0caed24f9626c51d91d6b85051ba208f2b9326dfc4d7bef232f17  ndp_rdlane/final.def
7617bf001ff8bcdc1bb2ed20c2dbcc76bf63f2184304edf5b411f625b4bbebdb  ndp_rdlane/ndp_rdlane.gds
f42585eb373b90236df4a6cf9a5f45a425956ca93d652984b80ed89020780ac9  tianguis_ndp/final.def
d4138ea1688a60750ca568bd6f9b6d9d0e037e1c237b6e9405bbba92d39f30d8  tianguis_ndp/tianguis_ndp.gds
