0a90927010c933040733fcc7086993732436672e3d8b43f9f8f509f7081e9e3b  9_eco.odb
e6bf067c528f996ccd9030ef07c2548e186cfeb8e36003db425f61da64ea07dc  final.def
